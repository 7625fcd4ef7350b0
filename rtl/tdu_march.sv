// March C- engine of one memory BIST collar.
// A run writes and reads the whole macro with March C- twice, first with a solid
// background and then with a checkerboard (0x5555..., inverted on odd addresses),
// one operation per cycle. Read data is compared in 16-bit groups into a register
// and folded into the sticky fail flag one cycle later.
module tdu_march #(
  parameter int ADDR_W    = 6,
  parameter int DATA_W    = 64,
  parameter bit DUAL_PORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  output logic              done,
  output logic              fail,

  output logic              mem_enable,
  output logic              mem_write,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  localparam int GROUP_W = 16;
  localparam int GROUPS  = DATA_W / GROUP_W;
  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  // sequencer: the operation issued next
  logic              running;
  logic              background;
  logic [2:0]        element;
  logic              second;
  logic [ADDR_W-1:0] address;

  logic              op_read;
  logic              op_write;
  logic              op_polarity;
  logic              op_last;
  logic              descending;
  logic              pair_element;
  logic              address_step;
  logic              element_end;

  assign pair_element = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign op_read      = (element != 3'd0) && !second;
  assign op_write     = (element == 3'd0) || second;

  always_comb begin
    case (element)
      3'd1, 3'd3: op_polarity = second;
      3'd2, 3'd4: op_polarity = !second;
      default:    op_polarity = 1'b0;
    endcase
  end

  assign address_step = !pair_element || second;
  assign element_end  = address_step && (descending ? (address == '0) : (address == LAST_ADDR));
  assign op_last      = background && (element == 3'd5) && element_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= '0;
    end else if (start) begin
      running    <= 1'b1;
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= '0;
    end else if (running) begin
      if (pair_element) begin
        second <= !second;
      end
      if (op_last) begin
        running <= 1'b0;
      end else if (element_end) begin
        if (element == 3'd5) begin
          background <= 1'b1;
          element    <= 3'd0;
        end else begin
          element <= element + 3'd1;
        end
        address <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : '0;
      end else if (address_step) begin
        address <= descending ? (address - 1'b1) : (address + 1'b1);
      end
    end
  end

  // operation registers, driving the collar muxes
  logic even_bit;
  logic odd_bit;
  logic issue_check;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable  <= 1'b0;
      mem_write   <= 1'b0;
      issue_check <= 1'b0;
      issue_last  <= 1'b0;
    end else begin
      mem_enable  <= running && !start && (op_read || (!DUAL_PORT && op_write));
      mem_write   <= running && !start && op_write;
      issue_check <= running && !start && op_read;
      issue_last  <= running && !start && op_last;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= address;
    even_bit <= op_polarity ^ (background && !address[0]);
    odd_bit  <= op_polarity ^ (background && address[0]);
  end

  assign mem_wdata = {(DATA_W / 2){odd_bit, even_bit}};

  // expected data, aligned with the macro's read data
  logic expect_even;
  logic expect_odd;
  logic expect_check;
  logic expect_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      expect_check <= 1'b0;
      expect_last  <= 1'b0;
    end else begin
      expect_check <= issue_check;
      expect_last  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= even_bit;
    expect_odd  <= odd_bit;
  end

  // group compare
  logic [DATA_W-1:0] expected;
  logic [GROUPS-1:0] mismatch;
  logic [GROUPS-1:0] mismatch_q;
  logic              compare_last;

  assign expected = {(DATA_W / 2){expect_odd, expect_even}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      mismatch[g] = expect_check && (|(mem_rdata[g*GROUP_W +: GROUP_W] ^ expected[g*GROUP_W +: GROUP_W]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      mismatch_q   <= '0;
      compare_last <= 1'b0;
    end else begin
      mismatch_q   <= mismatch;
      compare_last <= expect_last;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (compare_last) begin
        done <= 1'b1;
      end
      if (|mismatch_q) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
