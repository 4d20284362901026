// counts the edges of a gate's clock and the ones on which its enable is high
module duty_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("duty_probe %m %0d %0d", enabled, cycles);
  end

endmodule

bind ccd_clock_gate duty_probe u_duty_probe (.clk(clk), .enable(enable));
bind ccd_macro_clock_gate duty_probe u_duty_probe (.clk(clk), .enable(enable));
bind ccd_sram_2p duty_probe u_duty_probe (.clk(clk), .enable(rd_en || wr_en));
