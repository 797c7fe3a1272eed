// Half ownership: the state of each half, the fill and offer pointers, the
// phase tags and the pending flags. A beat with the last flag closes its
// half's phase in the fill input stage, and closed phases are offered strictly
// in fill order once their half is FILLING. A return is judged on the state at
// the start of the cycle and takes effect once the half's closed-phase beats
// have all issued, flipping the half's accept tag so that held beats may go.
module tbs_token
  import tbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Fill input stage
  input  logic                 in_valid,
  input  logic                 in_last,
  input  logic [TILE_BITS-1:0] in_tile,
  output logic                 in_half,
  output logic                 in_tag,

  // Scoreboard
  input  logic [1:0]           cur_drained,
  output logic [1:0]           accept_tag,
  output logic [1:0]           hold_next,

  // Fill control
  output logic                 fill_ptr_next,
  output logic [1:0]           pending_next,

  // Token ports
  output logic                 tok_full_valid,
  input  logic                 tok_full_ready,
  output logic                 tok_full_half,
  output logic [TILE_BITS-1:0] tok_full_tile,
  input  logic                 tok_free_valid,
  output logic                 tok_free_ready,
  input  logic                 tok_free_half,
  output logic [1:0]           ev_bad_return,

  // Status
  output logic [1:0][1:0]      state,
  output logic                 fill_ptr,
  output logic                 offer_ptr,
  output logic [1:0]           pending,
  output logic [1:0]           ret_pend
);

  logic [1:0]                 fill_tag;
  logic [1:0][TILE_BITS-1:0]  tile;

  logic                       take;
  logic [1:0]                 take_half;
  logic [1:0]                 return_half;
  logic [1:0]                 good_return;
  logic [1:0]                 return_effect;
  logic [1:0]                 close_half;
  logic [1:0]                 pending_set;
  logic                       offer_ptr_next;
  logic                       offer_now;
  logic [1:0][1:0]            state_mid;
  logic [1:0][1:0]            state_next;
  logic [1:0]                 ret_pend_next;

  // Take and return
  assign take = tok_full_valid && tok_full_ready;

  for (genvar h = 0; h < 2; h++) begin : g_return
    assign take_half[h] = take && (offer_ptr == 1'(h));
    assign return_half[h] = tok_free_valid && (tok_free_half == 1'(h)) && rst_n;
    assign good_return[h] = return_half[h] && (state[h] == HALF_READING) && !ret_pend[h];
    assign ev_bad_return[h] = return_half[h] && !((state[h] == HALF_READING) && !ret_pend[h]);
    assign return_effect[h] = (good_return[h] || ret_pend[h]) && cur_drained[h];
    assign ret_pend_next[h] = (good_return[h] || ret_pend[h]) && !cur_drained[h];

    // Read ownership after this cycle, with no return kept pending
    assign hold_next[h] = take_half[h] || ((state[h] == HALF_READING) && !ret_pend[h] && !return_half[h]);
  end

  assign tok_free_ready = rst_n;

  // Phase close in the input stage
  assign close_half = {in_valid && in_last && fill_ptr, in_valid && in_last && !fill_ptr};
  assign pending_set = pending | close_half;
  assign fill_ptr_next = fill_ptr ^ (in_valid && in_last);

  assign in_half = fill_ptr;
  assign in_tag = fill_tag[fill_ptr];

  // Next state before the offer
  for (genvar h = 0; h < 2; h++) begin : g_state
    always_comb begin
      state_mid[h] = state[h];
      if (return_effect[h]) begin
        state_mid[h] = HALF_FILLING;
      end
      if (take_half[h]) begin
        state_mid[h] = HALF_READING;
      end
    end
  end

  // Offer in fill order
  assign offer_ptr_next = offer_ptr ^ take;
  assign offer_now = pending_set[offer_ptr_next] && (state_mid[offer_ptr_next] == HALF_FILLING);

  for (genvar h = 0; h < 2; h++) begin : g_offer
    logic offer_here;

    assign offer_here = offer_now && (offer_ptr_next == 1'(h));
    assign state_next[h] = offer_here ? HALF_OFFERED : state_mid[h];
    assign pending_next[h] = pending_set[h] && !offer_here;
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {HALF_FILLING, HALF_FILLING};
      fill_ptr <= 1'b0;
      offer_ptr <= 1'b0;
      fill_tag <= '0;
      accept_tag <= '0;
      pending <= '0;
      ret_pend <= '0;
      tok_full_valid <= 1'b0;
    end else begin
      state <= state_next;
      fill_ptr <= fill_ptr_next;
      offer_ptr <= offer_ptr_next;
      fill_tag <= fill_tag ^ close_half;
      accept_tag <= accept_tag ^ return_effect;
      pending <= pending_next;
      ret_pend <= ret_pend_next;
      tok_full_valid <= offer_now || (tok_full_valid && !take);
    end
  end

  assign tok_full_half = offer_ptr;

  // Tile ids
  // The offered id has its own register, because the DMA can close the next
  // phase of an OFFERED half and overwrite that half's id.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (close_half[h]) begin
        tile[h] <= in_tile;
      end
    end
    if (offer_now) begin
      tok_full_tile <= close_half[offer_ptr_next] ? in_tile : tile[offer_ptr_next];
    end
  end

endmodule
