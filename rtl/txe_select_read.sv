// ==========================================================================
// txe_select_read.sv: one-hot read of the flow state array
// ==========================================================================

module txe_select_read #(
  parameter int ENTRIES = 256,
  parameter int WIDTH   = 8
) (
  input  logic [ENTRIES*WIDTH-1:0] data,
  input  logic [ENTRIES-1:0]       select,
  output logic [WIDTH-1:0]         value
);

  // At most one select is set. With none set the value is 0.
  always_comb begin
    value = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      value |= data[WIDTH*entry +: WIDTH] & {WIDTH{select[entry]}};
    end
  end

endmodule
