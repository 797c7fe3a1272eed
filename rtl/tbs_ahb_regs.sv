// AHB-Lite register file on clk_fabric. Transfers are decoded at the end of
// the address phase and answered in the data phase with zero wait states,
// except a COUNTER_CTRL write, which waits for the core to apply it. A data
// phase owed when the fabric reset asserts, or taken during it, is kept in a
// flop without reset and answered with ERROR after the release.
module tbs_ahb_regs
  import tbs_pkg::*;
  import tbs_rev_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Core-side registers through the crossing
  input  logic [31:0] snap_status,
  input  logic [31:0] snap_fill_count,
  input  logic [31:0] snap_read_count,
  input  logic [31:0] snap_stall_count,
  input  logic        snap_count_enable,
  input  logic        core_unavailable,
  output logic        ctrl_req,
  output logic [1:0]  ctrl_data,
  input  logic        ctrl_done,
  input  logic        ctrl_abort,
  input  logic [1:0]  err_set
);

  localparam logic [31:0] ID_VALUE = 32'h5442_5301;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CONFIG = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_ERROR = 3'd3;
  localparam logic [2:0] REG_FILL_COUNT = 3'd4;
  localparam logic [2:0] REG_READ_COUNT = 3'd5;
  localparam logic [2:0] REG_STALL_COUNT = 3'd6;
  localparam logic [2:0] REG_COUNTER_CTRL = 3'd7;

  typedef enum logic [2:0] {
    RESP_OKAY,
    RESP_ERROR_FIRST,
    RESP_ERROR_LAST,
    RESP_CTRL_ISSUE,
    RESP_CTRL_WAIT
  } resp_t;

  resp_t       state;
  resp_t       state_next;
  logic        data_phase;
  logic        data_phase_known;
  logic        data_phase_read;
  logic        data_phase_clear;
  logic [2:0]  data_phase_index;
  logic        orphan;
  logic [1:0]  error_bits;
  logic [31:0] config_value;

  // Address phase decode
  logic       take;
  logic [2:0] index;
  logic       core_register;
  logic       refuse;
  resp_t      decoded;

  assign take = ahb_hsel && ahb_htrans[1];
  assign index = ahb_haddr[4:2];
  assign core_register = index == REG_STATUS || index[2];
  assign refuse = ahb_haddr[11:5] != 7'd0
               || ahb_haddr[1:0] != 2'd0
               || ahb_hsize != 3'b010
               || (core_register && core_unavailable);

  always_comb begin
    if (!take) begin
      decoded = RESP_OKAY;
    end else if (refuse) begin
      decoded = RESP_ERROR_FIRST;
    end else if (ahb_hwrite && index == REG_COUNTER_CTRL) begin
      decoded = RESP_CTRL_ISSUE;
    end else begin
      decoded = RESP_OKAY;
    end
  end

  // Data phase record
  // This flop has no reset: it must keep a data phase across a fabric reset,
  // including one whose address phase completes during the reset.
  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      data_phase <= take;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      data_phase_known <= 1'b0;
      data_phase_read <= 1'b0;
      data_phase_clear <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_known <= take;
      data_phase_read <= take && !refuse && !ahb_hwrite;
      data_phase_clear <= take && !refuse && ahb_hwrite && index == REG_ERROR;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (ahb_hready) begin
      data_phase_index <= index;
    end
  end

  assign orphan = data_phase && !data_phase_known;

  // Response sequence
  always_comb begin
    state_next = state;
    case (state)
      RESP_OKAY: begin
        if (orphan) begin
          state_next = RESP_ERROR_LAST;
        end else if (ahb_hready) begin
          state_next = decoded;
        end
      end
      RESP_ERROR_FIRST: begin
        state_next = RESP_ERROR_LAST;
      end
      RESP_ERROR_LAST: begin
        if (ahb_hready) begin
          state_next = decoded;
        end
      end
      RESP_CTRL_ISSUE: begin
        state_next = RESP_CTRL_WAIT;
      end
      RESP_CTRL_WAIT: begin
        if (ctrl_abort) begin
          state_next = RESP_ERROR_FIRST;
        end else if (ctrl_done && ahb_hready) begin
          state_next = decoded;
        end
      end
      default: begin
        state_next = RESP_OKAY;
      end
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      state <= RESP_OKAY;
    end else begin
      state <= state_next;
    end
  end

  always_comb begin
    case (state)
      RESP_OKAY: begin
        ahb_hreadyout = !orphan;
        ahb_hresp = orphan;
      end
      RESP_ERROR_FIRST: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b1;
      end
      RESP_ERROR_LAST: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b1;
      end
      RESP_CTRL_WAIT: begin
        ahb_hreadyout = ctrl_done;
        ahb_hresp = 1'b0;
      end
      default: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b0;
      end
    endcase
    ahb_hreadyout = fabric_rst_n ? ahb_hreadyout : !data_phase;
    ahb_hresp = ahb_hresp && fabric_rst_n;
  end

  // Counter control request
  assign ctrl_req = state == RESP_CTRL_ISSUE;
  assign ctrl_data = ahb_hwdata[1:0];

  // Sticky errors, set wins
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      error_bits <= 2'b00;
    end else if (data_phase_clear) begin
      error_bits <= (error_bits & ~ahb_hwdata[1:0]) | err_set;
    end else begin
      error_bits <= error_bits | err_set;
    end
  end

  // Read data
  assign config_value = {8'd0, 8'(SCAN_CHAINS), 4'd0, 3'd0, MASKED_FILLS, 2'd0, 6'(FILL_QUEUE_DEPTH)};

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_phase_read) begin
      case (data_phase_index)
        REG_ID: ahb_hrdata = ID_VALUE;
        REG_CONFIG: ahb_hrdata = config_value;
        REG_STATUS: ahb_hrdata = snap_status;
        REG_ERROR: ahb_hrdata = {30'd0, error_bits};
        REG_FILL_COUNT: ahb_hrdata = snap_fill_count;
        REG_READ_COUNT: ahb_hrdata = snap_read_count;
        REG_STALL_COUNT: ahb_hrdata = snap_stall_count;
        default: ahb_hrdata = {31'd0, snap_count_enable};
      endcase
    end
  end

endmodule
