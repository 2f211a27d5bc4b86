// ============================================================================
// sram_512x16_fault.sv : 512x16 SRAM model with a read fault on demand
// ============================================================================

// The kit's behavioural core behind the macro's own ports, with the check of
// the BIST operations. One read-data bit of one instance can be held at a
// value whenever a given address is read, which March C- must find:
// +sram_fault=NAME picks the instance whose path contains NAME, and
// +sram_fault_address, +sram_fault_bit and +sram_fault_value give the
// fault. Without +sram_fault the model is the kit's.
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  wire [15:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_bist_check #(.DATA_BITS(16)) u_bist_check (
    .clk      (A_BIST_CLK),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN),
    .bist_din (A_BIST_DIN),
    .bist_bm  (A_BIST_BM)
  );

  // ---------------------------------------------------------------- fault
  reg          fault_on = 1'b0;
  reg [8:0]    fault_address = '0;
  reg [15:0]   fault_mask = '0;
  reg [15:0]   fault_value = '0;
  reg [8:0]    read_address = '0;

  initial begin
    string  name;
    integer address;
    integer bit_index;
    integer value;
    string  path;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", name)
        && $value$plusargs("sram_fault_address=%d", address)
        && $value$plusargs("sram_fault_bit=%d", bit_index)
        && $value$plusargs("sram_fault_value=%d", value)) begin
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          fault_on = 1'b1;
        end
      end
      fault_address = address[8:0];
      fault_mask    = 16'(1) << bit_index;
      fault_value   = value[0] ? fault_mask : '0;
    end
  end

  wire          bist_side   = A_BIST_EN;
  wire          read_enable = bist_side ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  wire [8:0] address_in  = bist_side ? A_BIST_ADDR : A_ADDR;
  wire          clock       = bist_side ? A_BIST_CLK : A_CLK;

  always @(posedge clock) begin
    if (read_enable) begin
      read_address <= address_in;
    end
  end

  assign A_DOUT = (fault_on && read_address == fault_address) ? ((core_dout & ~fault_mask) | fault_value)
                                                              : core_dout;

endmodule
