// Table bank arbitration monitor
`timescale 1ns/1ps

// One partition's crossbar, seen from its two lanes
module bank_monitor #(
  parameter int PARTITION = 0
) (
  input logic        clk,
  input logic        checks_on,
  input logic [1:0]  req_valid,
  input logic [3:0]  req_bank,
  input logic [15:0] req_addr,
  input logic [1:0]  grant,
  input logic [31:0] bank_addr
);

  int   conflicts = 0;
  int   repeats = 0;
  int   wins [2] = '{0, 0};
  int   errors = 0;
  logic lead = 1'b0;
  logic holding = 1'b0;
  logic loser = 1'b0;
  logic [1:0] held_bank = '0;
  logic [7:0] held_addr = '0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 8)
      nnp_engine_bank_tb.bench.fail($sformatf("partition %0d bank arbitration: %s", PARTITION, message));
  endfunction

  always @(posedge clk) begin
    logic conflict;
    logic winner;
    logic other;
    logic [1:0] bank;
    if (checks_on && !$isunknown({req_valid, req_bank, req_addr, grant})) begin
      conflict = &req_valid && req_bank[1:0] == req_bank[3:2];
      bank = req_bank[1:0];

      // a loser asks again for the same word
      if (holding && (!req_valid[loser] || req_bank[2*loser +: 2] != held_bank || req_addr[8*loser +: 8] != held_addr))
        report($sformatf("lane %0d dropped or changed its request after losing bank %0d", loser, held_bank));
      if (holding && conflict)
        repeats++;

      if (conflict) begin
        winner = lead;
        other = ~winner;
        conflicts++;
        if (grant[winner] === 1'b1)
          wins[winner]++;
        else if (grant[other] === 1'b1)
          wins[other]++;
        if (grant[winner] !== 1'b1 || grant[other] !== 1'b0)
          report($sformatf("conflict %0d on bank %0d granted lanes %b, expected lane %0d", conflicts, bank, grant, winner));
        if (bank_addr[8*bank +: 8] !== req_addr[8*winner +: 8])
          report($sformatf("bank %0d reads address 0x%02h, the winner asked for 0x%02h", bank, bank_addr[8*bank +: 8],
                           req_addr[8*winner +: 8]));
        holding <= 1'b1;
        loser <= other;
        held_bank <= req_bank[2*other +: 2];
        held_addr <= req_addr[8*other +: 8];
      end else begin
        holding <= 1'b0;
        for (int l = 0; l < 2; l++)
          if (req_valid[l] && grant[l] !== 1'b1)
            report($sformatf("lane %0d alone on bank %0d not granted", l, req_bank[2*l +: 2]));
      end
      for (int l = 0; l < 2; l++)
        if (!req_valid[l] && grant[l] === 1'b1)
          report($sformatf("lane %0d granted without a request", l));
    end else begin
      holding <= 1'b0;
    end
  end

endmodule

module nnp_engine_bank_tb;

  nnp_engine_tb bench ();

  bank_monitor #(.PARTITION(0)) u_monitor0 (
    .clk       (bench.core_clk),
    .checks_on (bench.core_checks_on),
    .req_valid (bench.dut.u_part0.u_xbar.req_valid),
    .req_bank  (bench.dut.u_part0.u_xbar.req_bank),
    .req_addr  (bench.dut.u_part0.u_xbar.req_addr),
    .grant     (bench.dut.u_part0.u_xbar.grant),
    .bank_addr (bench.dut.u_part0.u_xbar.bank_addr)
  );

  bank_monitor #(.PARTITION(1)) u_monitor1 (
    .clk       (bench.core_clk),
    .checks_on (bench.core_checks_on),
    .req_valid (bench.dut.u_part1.u_xbar.req_valid),
    .req_bank  (bench.dut.u_part1.u_xbar.req_bank),
    .req_addr  (bench.dut.u_part1.u_xbar.req_addr),
    .grant     (bench.dut.u_part1.u_xbar.grant),
    .bank_addr (bench.dut.u_part1.u_xbar.bank_addr)
  );

  bank_monitor #(.PARTITION(2)) u_monitor2 (
    .clk       (bench.core_clk),
    .checks_on (bench.core_checks_on),
    .req_valid (bench.dut.u_part2.u_xbar.req_valid),
    .req_bank  (bench.dut.u_part2.u_xbar.req_bank),
    .req_addr  (bench.dut.u_part2.u_xbar.req_addr),
    .grant     (bench.dut.u_part2.u_xbar.grant),
    .bank_addr (bench.dut.u_part2.u_xbar.bank_addr)
  );

  bank_monitor #(.PARTITION(3)) u_monitor3 (
    .clk       (bench.core_clk),
    .checks_on (bench.core_checks_on),
    .req_valid (bench.dut.u_part3.u_xbar.req_valid),
    .req_bank  (bench.dut.u_part3.u_xbar.req_bank),
    .req_addr  (bench.dut.u_part3.u_xbar.req_addr),
    .grant     (bench.dut.u_part3.u_xbar.grant),
    .bank_addr (bench.dut.u_part3.u_xbar.bank_addr)
  );

  // Expect conflicts by run. The lanes_apart case keeps lane 1 one cycle behind
  // lane 0 in one segment, so the lanes stay one bank apart and never meet.
  localparam int CONFLICT_FLOOR = 500;

  string test_name = "";
  int    accepted = 0;
  int    first_accept = -1;
  int    last_accept = -1;

  always @(posedge bench.core_clk) begin
    if (bench.nbr_valid === 1'b1 && bench.nbr_ready === 1'b1) begin
      accepted++;
      if (first_accept < 0)
        first_accept = bench.core_cycle;
      last_accept = bench.core_cycle;
    end
  end

  // Judge the counts once the first sweep runs, when the lanes have finished
  // the frame and before the bench gives its verdict
  initial begin
    void'($value$plusargs("test=%s", test_name));
    wait (bench.force_log.size() > 0);
    report_counts(0, u_monitor0.conflicts, u_monitor0.repeats, u_monitor0.wins[0], u_monitor0.wins[1]);
    report_counts(1, u_monitor1.conflicts, u_monitor1.repeats, u_monitor1.wins[0], u_monitor1.wins[1]);
    report_counts(2, u_monitor2.conflicts, u_monitor2.repeats, u_monitor2.wins[0], u_monitor2.wins[1]);
    report_counts(3, u_monitor3.conflicts, u_monitor3.repeats, u_monitor3.wins[0], u_monitor3.wins[1]);
    if (last_accept > first_accept)
      bench.note($sformatf("bank monitor: %0d records accepted in cycles %0d to %0d, %0.1f neighbors per kcycle",
                           accepted, first_accept, last_accept, 1000.0 * accepted / (last_accept - first_accept + 1)));
  end

  function automatic void report_counts(input int partition, input int conflicts, input int repeats,
                                        input int lane0_wins, input int lane1_wins);
    bench.note($sformatf("bank monitor: partition %0d saw %0d conflicts (lane 0 won %0d, lane 1 won %0d), %0d of them in the cycle after another",
                         partition, conflicts, lane0_wins, lane1_wins, repeats));
    if (test_name == "lanes_apart") begin
      if (conflicts != 0)
        bench.fail($sformatf("bank monitor: %0d conflicts in partition %0d, where lanes one bank apart never meet",
                             conflicts, partition));
    end else if (test_name == "conflict") begin
      if (conflicts < CONFLICT_FLOOR)
        bench.fail($sformatf("bank monitor: %0d conflicts in partition %0d, under the floor of %0d for this case",
                             conflicts, partition, CONFLICT_FLOOR));
    end else if (conflicts == 0) begin
      bench.fail($sformatf("bank monitor: no conflict in partition %0d, so its arbitration went unchecked", partition));
    end
  endfunction

endmodule
