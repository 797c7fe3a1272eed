// Final revision: masked fills by read-modify-write
package tbs_rev_pkg;
  localparam bit MASKED_FILLS = 1'b1;
endpackage
