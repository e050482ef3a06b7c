// Eviction queue of age_walker against a reference queue, white-box bench only
module evict_queue_check #(
  parameter int QUEUE = 4
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [2:0]            used,
  input logic [2:0]            used_next,
  input logic [1:0]            post,
  input logic [1:0][7:0]       stale_set,
  input logic [QUEUE-1:0][8:0] queue,
  input logic                  evict_pop,
  input logic                  evict_way,
  input logic [7:0]            evict_set
);

  logic [8:0] reference [$];
  longint     posts = 0;
  longint     pops = 0;
  int         fill_max = 0;
  int         violations = 0;
  bit [4:0]   reported = '0;

  // One bench error for the first violation of each kind, because after a lost entry every later
  // pop differs too. The rest are only counted.
  task automatic violation(input int kind, input string message);
    violations++;
    if (reported[kind])
      return;
    reported[kind] = 1'b1;
    vru_tb.fail({"walker queue: ", message});
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reference.delete();
    end else begin
      // stored entries
      for (int i = 0; i < QUEUE && i < reference.size(); i++)
        if (queue[i] != reference[i])
          violation(0, $sformatf("entry %0d holds way %0d set %0d, reference way %0d set %0d", i, queue[i][8],
                                 queue[i][7:0], reference[i][8], reference[i][7:0]));

      // pop
      if (evict_pop) begin
        if (reference.size() == 0) begin
          violation(1, $sformatf("pop with the queue empty (used %0d)", used));
        end else begin
          if ({evict_way, evict_set} != reference[0])
            violation(2, $sformatf("popped way %0d set %0d, reference head way %0d set %0d", evict_way,
                                   evict_set, reference[0][8], reference[0][7:0]));
          void'(reference.pop_front());
          pops++;
        end
      end

      // posts, way 0 first as the queue writes them
      for (int w = 0; w < 2; w++)
        if (post[w]) begin
          reference.push_back({1'(w), stale_set[w]});
          posts++;
        end

      // The count is compared whole, so a wrap of the 3-bit used_next shows as a mismatch.
      if (reference.size() > QUEUE)
        violation(3, $sformatf("%0d entries after this edge, more than %0d (used_next %0d)", reference.size(),
                               QUEUE, used_next));
      else if (int'(used_next) != reference.size())
        violation(4, $sformatf("used_next %0d, reference holds %0d", used_next, reference.size()));
      if (reference.size() > fill_max)
        fill_max = reference.size();
    end
  end

  // A final block prints after the bench's verdict, so run_bench.sh leaves this line out of it.
  final
    $display("walker queue: %0d posts, %0d pops, largest fill %0d of %0d, %0d violations", posts, pops, fill_max,
             QUEUE, violations);

endmodule

bind age_walker evict_queue_check #(.QUEUE(QUEUE)) u_evict_queue_check (.*);
