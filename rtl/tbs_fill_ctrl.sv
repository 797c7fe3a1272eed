// Fill port flow control and the issue of the queue head. The registered
// fill_ready counts every beat accepted so far against the queue depth and
// stalls the port while the half under the fill pointer has a closed phase
// not yet offered. The head issues when its half accepts its tag and its SRAM
// slot is free of a read and of a masked beat's write; the per-half access
// flags open the SRAM clocks one cycle ahead of every write and merge read.
module tbs_fill_ctrl
  import tbs_pkg::*;
  import tbs_rev_pkg::*;
#(
  parameter int DEPTH = FILL_QUEUE_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Fill port
  input  logic                         fill_valid,
  input  logic                         fill_last,
  output logic                         fill_ready_q,
  output logic                         fill_accept,

  // Token state
  input  logic                         fill_ptr_next,
  input  logic [1:0]                   pending_next,
  input  logic [1:0]                   accept_tag,

  // Queue head
  input  logic                         head_valid,
  input  logic                         head_half,
  input  logic                         head_tag,
  input  logic                         head_masked,
  output logic                         issue,

  // Read in the request register
  input  logic                         rd_s1_valid,
  input  logic                         rd_s1_half,

  output logic [1:0]                   wr_access_q,
  output logic [$clog2(DEPTH+1)-1:0]   beats_q
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0]            rmw_q;
  logic                  masked_prev;
  logic [1:0]            issue_here;
  logic                  room_kept;
  logic                  room_added;

  // Kept as nets, so that synthesis leaves the accept as the last select
  (* keep *) logic [COUNT_BITS-1:0] beats_kept;
  (* keep *) logic [COUNT_BITS-1:0] beats_added;
  (* keep *) logic                  ready_kept;
  (* keep *) logic                  ready_added;

  assign fill_accept = fill_valid && fill_ready_q && rst_n;

  // Issue decision
  assign masked_prev = rmw_q != 2'b00;
  assign issue = head_valid && (head_tag == accept_tag[head_half])
                 && !(rd_s1_valid && (rd_s1_half == head_half)) && !masked_prev;
  assign issue_here = {issue && head_half, issue && !head_half};

  // Read-modify-write second cycle
  if (MASKED_FILLS) begin : g_rmw
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rmw_q <= 2'b00;
      end else begin
        rmw_q <= issue_here & {2{head_masked}};
      end
    end
  end else begin : g_no_rmw
    assign rmw_q = 2'b00;
  end

  // SRAM access flags for the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_access_q <= 2'b00;
    end else begin
      wr_access_q <= issue_here | rmw_q;
    end
  end

  // Beats in the input stage and the queue
  // Every next value is formed for both outcomes of the port's accept, which
  // arrives late from the fill_valid input, and the accept selects last.
  assign beats_kept = issue ? beats_q - 1'b1 : beats_q;
  assign beats_added = issue ? beats_q : beats_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
    end else begin
      beats_q <= fill_accept ? beats_added : beats_kept;
    end
  end

  // Room after this cycle
  assign room_kept = issue || (beats_q < COUNT_BITS'(DEPTH));
  assign room_added = issue ? (beats_q < COUNT_BITS'(DEPTH)) : (beats_q < COUNT_BITS'(DEPTH - 1));

  // Half that the next accepted beat enters
  assign ready_kept = room_kept && !pending_next[fill_ptr_next];
  assign ready_added = room_added && !(fill_last ? pending_next[!fill_ptr_next] : pending_next[fill_ptr_next]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= fill_accept ? ready_added : ready_kept;
    end
  end

  // Queue bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (beats_q <= COUNT_BITS'(DEPTH))
        else $error("fill control: more beats than the queue holds");
    end
  end

endmodule
