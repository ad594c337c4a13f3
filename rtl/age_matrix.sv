// Insertion order of the queue entries, one bit per pair of entries
module age_matrix #(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic [ENTRIES-1:0] insert,
  output logic [ENTRIES*ENTRIES-1:0] older
);

  // Bit (row, column) with row < column is set when entry row was inserted before
  // entry column. Two entries inserted together are taken lower index first.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row < column) begin : g_stored
        logic row_first;

        always_ff @(posedge clk) begin
          if (insert[column]) begin
            row_first <= 1'b1;
          end else if (insert[row]) begin
            row_first <= 1'b0;
          end
        end

        assign older[row*ENTRIES+column] = row_first;
      end else if (row > column) begin : g_mirror
        assign older[row*ENTRIES+column] = ~g_row[column].g_column[row].g_stored.row_first;
      end else begin : g_self
        assign older[row*ENTRIES+column] = 1'b0;
      end
    end
  end

endmodule
