// Coverage checks and merge of a fragment on one way's context, and the completion test in two
// halves that write-back combines: every granule below the new total is covered, and the new
// total is known and reached by the byte count. Whether the total is known, and how the
// fragment's end compares with the total and the highest end, come in as flags from the previous
// stage. The granule masks come in decoded, both are tested, and the last flag picks the result,
// so it drives no wide logic.
module coverage_merge (
  input  logic [127:0] bitmap,
  input  logic [11:0]  received,
  input  logic [14:0]  total,
  input  logic [14:0]  highest,
  input  logic [127:0] touch,
  input  logic [127:0] below_total,
  input  logic [127:0] below_end,
  input  logic [11:0]  units,
  input  logic [14:0]  frag_end,
  input  logic         last,
  input  logic         known,
  input  logic         end_over_total,
  input  logic         end_off_total,
  input  logic         end_below_highest,
  input  logic         end_above_highest,
  output logic         over_total,
  output logic         last_bad,
  output logic [11:0]  received_next,
  output logic [14:0]  highest_next,
  output logic [14:0]  total_next,
  output logic         covered,
  output logic         counted
);

  logic [12:0]  sum;
  logic [15:0]  bytes;
  logic [127:0] bitmap_next;
  logic         covered_known;
  logic         covered_last;

  // Drop checks
  assign over_total = known && end_over_total;
  assign last_bad = last && (end_below_highest || (known && end_off_total));

  // Merge
  assign bitmap_next = bitmap | touch;
  assign sum = {1'b0, received} + {1'b0, units};
  assign received_next = sum[12] ? 12'hFFF : sum[11:0];
  assign highest_next = end_above_highest ? frag_end : highest;
  assign total_next = last ? frag_end : total;

  // Completion halves
  // The byte count compared with the total is the saturated count's, received_next times 8.
  assign covered_known = &(bitmap_next | ~below_total);
  assign covered_last = &(bitmap_next | ~below_end);
  assign covered = last ? covered_last : covered_known;
  assign bytes = {1'b0, received_next, 3'b000};
  assign counted = (total_next != 15'd0) && (bytes >= {1'b0, total_next});

endmodule
