module aec_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         enable_pin;
  logic         write_pin;
  logic [7:0]   addr_pin;
  logic [127:0] wdata_pin;
  logic         read_pending;
  logic         macro_clk;
  logic         request_clk;
  logic         read_clk;
  logic [127:0] macro_rdata;
  logic [127:0] rdata_channel;

  // clock gates
  aec_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable_pin),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  aec_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  aec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // request registers beside the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_pin <= 1'b0;
    end else begin
      enable_pin <= en;
    end
  end

  always_ff @(posedge request_clk) begin
    write_pin <= write;
    addr_pin <= addr;
    wdata_pin <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable_pin),
    .we_in   (write_pin),
    .addr_in (addr_pin),
    .wd_in   (wdata_pin),
    .rd_out  (macro_rdata)
  );

  // read data register in the channel
  always_ff @(posedge clk)
    read_pending <= enable_pin & ~write_pin;

  always_ff @(posedge read_clk)
    rdata_channel <= macro_rdata;

  assign rdata = rdata_channel;

endmodule
