// Beat counts per half and phase tag, and the registered read-ready bit of
// each half. A beat is counted when it leaves the fill input stage for the
// queue and uncounted when it issues. The ready bit is computed from the state
// after this cycle's take, return and issue, and rises one cycle early when
// the half's last closed-phase beat is unmasked and certain to issue next.
module tbs_scoreboard
  import tbs_pkg::*;
#(
  parameter int DEPTH = FILL_QUEUE_DEPTH
) (
  input  logic       clk,
  input  logic       rst_n,

  // Beat entering the queue
  input  logic       in_valid,
  input  logic       in_half,
  input  logic       in_tag,

  // Queue head and the entry after it, both registered
  input  logic       head_valid,
  input  logic       head_half,
  input  logic       head_tag,
  input  logic       head_masked,
  input  logic       second_valid,
  input  logic       second_half,
  input  logic       second_tag,
  input  logic       second_masked,

  // Issue of the head
  input  logic       issue,

  // Token state
  input  logic [1:0] accept_tag,
  input  logic [1:0] hold_next,
  output logic [1:0] cur_drained,

  output logic [1:0] ready_q
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [1:0][1:0][COUNT_BITS-1:0] cnt;

  // Counters
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar t = 0; t < 2; t++) begin : g_tag
      logic count_up;
      logic count_down;

      assign count_up = in_valid && (in_half == 1'(h)) && (in_tag == 1'(t));
      assign count_down = issue && (head_half == 1'(h)) && (head_tag == 1'(t));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cnt[h][t] <= '0;
        end else if (count_up != count_down) begin
          cnt[h][t] <= count_up ? cnt[h][t] + 1'b1 : cnt[h][t] - 1'b1;
        end
      end
    end
  end

  // Ready from the next state
  // An issued beat always carries its half's accept tag, and a half that
  // stays or becomes READING gets no new beats of that tag, so the current
  // count after this cycle's issue is the next cycle's.
  for (genvar h = 0; h < 2; h++) begin : g_ready
    logic [COUNT_BITS-1:0] cur;
    logic                  cur_zero;
    logic                  cur_one;
    logic                  cur_two;
    logic                  issue_here;
    logic                  next_zero;
    logic                  next_one;
    logic [1:0]            head_match;
    logic                  head_last;

    assign cur = cnt[h][accept_tag[h]];
    assign cur_zero = cur == COUNT_BITS'(0);
    assign cur_one = cur == COUNT_BITS'(1);
    assign cur_two = cur == COUNT_BITS'(2);

    assign issue_here = issue && (head_half == 1'(h));
    assign next_zero = cur_zero || (cur_one && issue_here);
    assign next_one = issue_here ? cur_two : cur_one;

    assign cur_drained[h] = next_zero;

    // Early clear
    // The counters hold exactly the beats in the queue, so whenever the next
    // head would be the beat now entering, the count after this cycle is zero
    // and the match is not used. Only the two registered entries are matched,
    // and the issue picks between them last.
    assign head_match[0] = head_valid && (head_half == 1'(h)) && (head_tag == accept_tag[h]) && !head_masked;
    assign head_match[1] = second_valid && (second_half == 1'(h)) && (second_tag == accept_tag[h]) && !second_masked;

    assign head_last = issue ? (head_match[1] && !head_masked) : head_match[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[h] <= 1'b0;
      end else begin
        ready_q[h] <= hold_next[h] && (next_zero || (next_one && head_last));
      end
    end
  end

  // Count bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        assert (!(issue && head_half == 1'(h) && head_tag != accept_tag[h]))
          else $error("scoreboard: issue of a beat whose tag is not accepted");
        for (int t = 0; t < 2; t++) begin
          assert (!(issue && head_half == 1'(h) && head_tag == 1'(t) && cnt[h][t] == '0))
            else $error("scoreboard: issue of an uncounted beat");
        end
      end
    end
  end

endmodule
