module aec_sram_256x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         enable_pin;
  logic         write_pin;
  logic [7:0]   addr_pin;
  logic [255:0] wdata_pin;
  logic         read_pending;
  logic [255:0] macro_rdata;
  logic [255:0] rdata_channel;

  // request registers beside the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_pin <= 1'b0;
    end else begin
      enable_pin <= en;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= write;
    addr_pin <= addr;
    wdata_pin <= wdata;
  end

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_pin),
    .we_in   (write_pin),
    .addr_in (addr_pin),
    .wd_in   (wdata_pin),
    .rd_out  (macro_rdata)
  );

  // read data register in the channel
  always_ff @(posedge clk) begin
    read_pending <= enable_pin & ~write_pin;
    if (read_pending) begin
      rdata_channel <= macro_rdata;
    end
  end

  assign rdata = rdata_channel;

endmodule
