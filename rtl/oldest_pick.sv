// Grant to the requesting entry that no other requesting entry is older than
module oldest_pick #(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0] request,
  input  logic [ENTRIES*ENTRIES-1:0] older,
  output logic [ENTRIES-1:0] grant
);

  // older[row*ENTRIES+column] is set when entry row is older than entry column
  for (genvar column = 0; column < ENTRIES; column++) begin : g_column
    logic [ENTRIES-1:0] beaten;

    for (genvar row = 0; row < ENTRIES; row++) begin : g_row
      assign beaten[row] = request[row] & older[row*ENTRIES+column];
    end

    assign grant[column] = request[column] & ~(|beaten);
  end

endmodule
