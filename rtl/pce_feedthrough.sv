module pce_feedthrough (
  input logic ft_clk,
  input logic ft_reset,
  input logic [271:0] ft_in_data,
  output logic [271:0] ft_out_data
);

  always_ff @(posedge ft_clk) begin
    if (ft_reset)
      ft_out_data <= '0;
    else
      ft_out_data <= ft_in_data;
  end

endmodule
