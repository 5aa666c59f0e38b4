// APB registers

module apb_regs import map_pkg::*; #(
  parameter int LANE_COUNT = LANES
) (
  input  logic                         pclk,
  input  logic                         reset,

  // APB3 slave
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [ADDRESS_WIDTH-1:0]     paddr,
  input  logic [DATA_WIDTH-1:0]        pwdata,
  output logic [DATA_WIDTH-1:0]        prdata,
  output logic                         pready,
  output logic                         pslverr,

  // Register values
  output logic [LEVEL_WIDTH-1:0]       level_offset,
  output logic [SHIFT_WIDTH-1:0]       output_shift,
  output logic [LANE_COUNT-1:0]        lane_enable,
  output logic                         register_write,
  output logic                         clear_request,

  // Status
  input  logic                         update_pending,
  input  logic                         framing_error
);

  localparam logic [ADDRESS_WIDTH-1:0] LEVEL_OFFSET_ADDRESS = 8'h00;
  localparam logic [ADDRESS_WIDTH-1:0] OUTPUT_SHIFT_ADDRESS = 8'h04;
  localparam logic [ADDRESS_WIDTH-1:0] LANE_ENABLE_ADDRESS = 8'h08;
  localparam logic [ADDRESS_WIDTH-1:0] STATUS_ADDRESS = 8'h0C;

  localparam logic [LEVEL_WIDTH-1:0] LEVEL_OFFSET_RESET = 7'h18;

  localparam int CLEAR_BIT = 1;

  logic                    access_next;
  logic                    write_strobe;
  logic                    mapped;
  logic [DATA_WIDTH-1:0]   read_value;

  // Decode the address
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (paddr)
      LEVEL_OFFSET_ADDRESS: read_value = DATA_WIDTH'(level_offset);
      OUTPUT_SHIFT_ADDRESS: read_value = DATA_WIDTH'(output_shift);
      LANE_ENABLE_ADDRESS:  read_value = DATA_WIDTH'(lane_enable);
      STATUS_ADDRESS:       read_value = DATA_WIDTH'({framing_error, update_pending});
      default:              mapped = 1'b0;
    endcase
  end

  // Answer in the access phase
  // An access phase that is still waiting also qualifies, which completes an access cut by reset.
  assign access_next = psel & ~(penable & pready);
  assign write_strobe = psel & penable & pready & pwrite;

  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= access_next;
      prdata <= (access_next & ~pwrite) ? read_value : '0;
      pslverr <= access_next & ~mapped;
    end
  end

  // Write the registers at the end of the access phase
  always_ff @(posedge pclk) begin
    if (reset) begin
      level_offset <= LEVEL_OFFSET_RESET;
      output_shift <= '0;
      lane_enable <= '1;
    end else if (write_strobe) begin
      case (paddr)
        LEVEL_OFFSET_ADDRESS: level_offset <= pwdata[LEVEL_WIDTH-1:0];
        OUTPUT_SHIFT_ADDRESS: output_shift <= pwdata[SHIFT_WIDTH-1:0];
        LANE_ENABLE_ADDRESS:  lane_enable <= pwdata[LANE_COUNT-1:0];
        default:              ;
      endcase
    end
  end

  // Report writes to the crossing
  assign register_write = write_strobe & mapped;
  assign clear_request = write_strobe & (paddr == STATUS_ADDRESS) & pwdata[CLEAR_BIT];

endmodule
