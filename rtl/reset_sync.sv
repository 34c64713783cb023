// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic port_rst_n,
  output logic rst_n
);

  logic capture1;
  logic capture2;
  logic assert1;
  logic assert2;
  logic assert3;

  // catch a pulse of any width at once
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      capture1 <= 1'b0;
      capture2 <= 1'b0;
    end else begin
      capture1 <= 1'b1;
      capture2 <= capture1;
    end
  end

  // assert and release on the domain's own edges
  always_ff @(posedge clk) begin
    assert1 <= capture2;
    assert2 <= assert1;
    assert3 <= assert2;
  end

  // handshakes drop one edge before the logic and return with it
  assign port_rst_n = assert2 & assert3;
  assign rst_n = assert3;

endmodule
