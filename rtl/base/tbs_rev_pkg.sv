// Base revision: no masked fills
package tbs_rev_pkg;
  localparam bit MASKED_FILLS = 1'b0;
endpackage
