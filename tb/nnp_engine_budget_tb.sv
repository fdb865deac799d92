// Forward budget monitor
`timescale 1ns/1ps

package budget_pkg;

  typedef struct {
    int          number;
    logic [63:0] data;
    int          accept_cycle;
    int          stall_mark;
    bit          dispatch_stalled;
    bit          queue_empty;
    bit          head_seen;
    bit          lane_free;
    bit          bank_wait;
    bit          slot_wait;
    bit          conflict;
    int          lane;
    bit          context_entry;
    logic [7:0]  slot;
  } budget_record;

endpackage

// One partition, from its queue head to the contraction array
module budget_partition #(
  parameter int PARTITION = 0,
  parameter int LANES = 2
) (
  input logic                        clk,
  input int                          cycle,
  input logic                        rst_n,
  input logic                        head_valid,
  input logic [63:0]                 head_record,
  input logic                        head_in_cutoff,
  input logic                        can_go,
  input logic                        kept,
  input logic                        slots_full,
  input logic                        issue,
  input logic                        drop,
  input logic [LANES-1:0]            lane_ready,
  input logic [LANES-1:0]            lane_issue,
  input logic [LANES-1:0]            lane_context,
  input logic [7:0]                  slot_ptr,
  input logic [LANES-1:0]            req_valid,
  input logic [2*LANES-1:0]          req_bank,
  input logic [LANES-1:0]            req_first,
  input logic [LANES-1:0]            ch_valid,
  input logic [3*LANES-1:0]          ch_channel,
  input logic [LANES-1:0]            ch_context,
  input logic [LANES-1:0][1:0][7:0]  context_slot,
  input logic [LANES-1:0][1:0][8:0]  context_j
);

  import budget_pkg::*;

  budget_record pending [$];
  budget_record issued [LANES][$];
  int           last_resolved = 0;

  function automatic string describe(input budget_record record);
    return $sformatf("record %0d (atom %0d, neighbor %0d) of partition %0d", record.number, record.data[62:54],
                     record.data[53:45], PARTITION);
  endfunction

  function automatic void mismatch(input string message);
    nnp_engine_budget_tb.bench.fatal($sformatf("budget monitor, partition %0d: %s", PARTITION, message));
  endfunction

  // Take a record from the dispatcher. Its queue was empty if every earlier
  // record of this partition had left the head by the cycle it was accepted.
  function automatic void take(input budget_record record);
    record.queue_empty = pending.size() == 0 && last_resolved <= record.accept_cycle;
    pending.push_back(record);
  endfunction

  function automatic int outstanding();
    int count;
    count = pending.size();
    for (int l = 0; l < LANES; l++)
      count += issued[l].size();
    return count;
  endfunction

  always @(posedge clk) begin
    budget_record record;
    int lane;

    if (rst_n !== 1'b1) begin
      nnp_engine_budget_tb.record_flushed(outstanding());
      pending.delete();
      for (int l = 0; l < LANES; l++)
        issued[l].delete();
    end else begin
      // mark a first channel that meets another lane on its bank
      for (int l = 0; l < LANES; l++)
        if (req_valid[l] === 1'b1 && req_first[l] === 1'b1 && issued[l].size() > 0)
          for (int m = 0; m < LANES; m++)
            if (m != l && req_valid[m] === 1'b1 && req_bank[2*m +: 2] === req_bank[2*l +: 2])
              issued[l][issued[l].size() - 1].conflict = 1'b1;

      // time the first G of each lane's oldest neighbor
      for (int l = 0; l < LANES; l++) begin
        if (ch_valid[l] === 1'b1 && ch_channel[3*l +: 3] === 3'd0) begin
          if (issued[l].size() == 0)
            mismatch($sformatf("lane %0d delivered a first G with no neighbor issued to it", l));
          record = issued[l].pop_front();
          if (ch_context[l] !== record.context_entry || context_slot[l][record.context_entry] !== record.slot ||
              context_j[l][record.context_entry] !== record.data[53:45])
            mismatch($sformatf("lane %0d delivered context %0d, slot %0d, neighbor %0d, expected %s in context %0d, slot %0d",
                               l, ch_context[l], context_slot[l][ch_context[l]], context_j[l][ch_context[l]],
                               describe(record), record.context_entry, record.slot));
          nnp_engine_budget_tb.record_timed(PARTITION, record, cycle - record.accept_cycle);
        end
      end

      // note the lanes when the record reaches the head, and any wait there
      if (head_valid === 1'b1) begin
        if (pending.size() == 0)
          mismatch($sformatf("head holds 0x%016h, but no record was sent to this partition", head_record));
        if (!pending[0].head_seen) begin
          pending[0].head_seen = 1'b1;
          pending[0].lane_free = |lane_ready;
        end
        if (can_go !== 1'b1)
          pending[0].bank_wait = 1'b1;
        else if (kept === 1'b1 && |lane_ready && slots_full === 1'b1)
          pending[0].slot_wait = 1'b1;
      end

      // follow the head decision
      if (issue === 1'b1 || drop === 1'b1) begin
        if (pending.size() == 0)
          mismatch("head decision with no record sent to this partition");
        record = pending.pop_front();
        if (head_record !== record.data)
          mismatch($sformatf("head holds 0x%016h, expected %s, 0x%016h", head_record, describe(record), record.data));
        last_resolved = cycle;
        if (drop === 1'b1) begin
          nnp_engine_budget_tb.record_dropped(head_in_cutoff === 1'b1);
        end else begin
          if (!$onehot(lane_issue))
            mismatch($sformatf("issue to lanes %b", lane_issue));
          lane = 0;
          for (int l = 0; l < LANES; l++)
            if (lane_issue[l])
              lane = l;
          record.lane = lane;
          record.context_entry = lane_context[lane];
          record.slot = slot_ptr;
          issued[lane].push_back(record);
        end
      end
    end
  end

endmodule

// Connect one partition's head, lanes and contraction array input
`define BUDGET_PARTITION(n) \
  budget_partition #(.PARTITION(n)) u_partition``n ( \
    .clk            (bench.core_clk), \
    .cycle          (bench.core_cycle), \
    .rst_n          (bench.dut.u_part``n.rst_n), \
    .head_valid     (bench.dut.u_part``n.head_valid), \
    .head_record    (bench.dut.u_part``n.head_record), \
    .head_in_cutoff (bench.dut.u_part``n.head_in_cutoff), \
    .can_go         (bench.dut.u_part``n.can_go), \
    .kept           (bench.dut.u_part``n.kept), \
    .slots_full     (bench.dut.u_part``n.slots_used[8]), \
    .issue          (bench.dut.u_part``n.issue), \
    .drop           (bench.dut.u_part``n.drop), \
    .lane_ready     (bench.dut.u_part``n.lane_ready), \
    .lane_issue     (bench.dut.u_part``n.lane_issue), \
    .lane_context   (bench.dut.u_part``n.lane_context), \
    .slot_ptr       (bench.dut.u_part``n.slot_ptr), \
    .req_valid      (bench.dut.u_part``n.req_valid), \
    .req_bank       (bench.dut.u_part``n.req_bank), \
    .req_first      ({bench.dut.u_part``n.g_lane[1].u_lane.req_channel == 3'd0, \
                      bench.dut.u_part``n.g_lane[0].u_lane.req_channel == 3'd0}), \
    .ch_valid       (bench.dut.u_part``n.u_contract.ch_valid), \
    .ch_channel     (bench.dut.u_part``n.u_contract.ch_channel), \
    .ch_context     (bench.dut.u_part``n.u_contract.ch_context), \
    .context_slot   ({bench.dut.u_part``n.g_lane[1].u_lane.context_slot[1], \
                      bench.dut.u_part``n.g_lane[1].u_lane.context_slot[0], \
                      bench.dut.u_part``n.g_lane[0].u_lane.context_slot[1], \
                      bench.dut.u_part``n.g_lane[0].u_lane.context_slot[0]}), \
    .context_j      ({bench.dut.u_part``n.g_lane[1].u_lane.context_j[1], \
                      bench.dut.u_part``n.g_lane[1].u_lane.context_j[0], \
                      bench.dut.u_part``n.g_lane[0].u_lane.context_j[1], \
                      bench.dut.u_part``n.g_lane[0].u_lane.context_j[0]}) \
  );

module nnp_engine_budget_tb;

  import budget_pkg::*;

  localparam int FORWARD_BUDGET = 18;
  localparam int EXACT_BINS = 32;

  nnp_engine_tb bench ();

  `BUDGET_PARTITION(0)
  `BUDGET_PARTITION(1)
  `BUDGET_PARTITION(2)
  `BUDGET_PARTITION(3)

  // counts of the run
  int accepted = 0;
  int timed = 0;
  int eligible = 0;
  int over_budget = 0;
  int worst_eligible = -1;
  int worst_overall = -1;
  int dropped_cutoff = 0;
  int dropped_limit = 0;
  int flushed = 0;
  int queue_busy = 0;
  int dispatch_stalled = 0;
  int lanes_busy = 0;
  int conflicts = 0;
  int bank_waits = 0;
  int slot_waits = 0;
  int eligible_bins [int];
  int overall_bins [int];

  // Exact bins up to EXACT_BINS cycles, then powers of two
  function automatic int bin_of(input int cycles);
    int low;
    if (cycles < EXACT_BINS)
      return cycles;
    low = EXACT_BINS;
    while (2 * low <= cycles)
      low = 2 * low;
    return low;
  endfunction

  function automatic string bin_name(input int low);
    string name;
    if (low < EXACT_BINS)
      name = $sformatf("%0d", low);
    else
      name = $sformatf("%0d-%0d", low, 2 * low - 1);
    while (name.len() < 11)
      name = {name, " "};
    return name;
  endfunction

  function automatic void record_flushed(input int count);
    flushed += count;
  endfunction

  function automatic void record_dropped(input bit in_cutoff);
    if (in_cutoff)
      dropped_limit++;
    else
      dropped_cutoff++;
  endfunction

  function automatic void record_timed(input int partition, input budget_record record, input int cycles);
    bit met;
    timed++;

    // A record that waited at the head for its atom's contraction bank or for
    // neighbor-buffer slots is left out too, since the budget assumes that
    // the head issues at once.
    met = record.queue_empty && !record.dispatch_stalled && record.lane_free && !record.bank_wait && !record.slot_wait
          && !record.conflict;
    queue_busy += int'(!record.queue_empty);
    dispatch_stalled += int'(record.dispatch_stalled);
    lanes_busy += int'(!record.lane_free);
    bank_waits += int'(record.bank_wait);
    slot_waits += int'(record.slot_wait);
    conflicts += int'(record.conflict);
    overall_bins[bin_of(cycles)]++;
    if (cycles > worst_overall)
      worst_overall = cycles;
    if (met) begin
      eligible++;
      eligible_bins[bin_of(cycles)]++;
      if (cycles > worst_eligible)
        worst_eligible = cycles;
      if (cycles > FORWARD_BUDGET) begin
        over_budget++;
        bench.fail($sformatf("forward budget: record %0d (atom %0d, neighbor %0d, partition %0d, lane %0d, slot %0d) accepted in cycle %0d took %0d cycles to its first G, budget %0d",
                             record.number, record.data[62:54], record.data[53:45], partition, record.lane, record.slot,
                             record.accept_cycle, cycles, FORWARD_BUDGET));
      end
    end
  endfunction

  function automatic void hand_over(input logic [1:0] partition, input budget_record record);
    case (partition)
      2'd0: u_partition0.take(record);
      2'd1: u_partition1.take(record);
      2'd2: u_partition2.take(record);
      default: u_partition3.take(record);
    endcase
  endfunction

  // Follow records through the dispatcher in acceptance order
  budget_record dispatch_queue [$];
  int           stall_count = 0;

  always @(posedge bench.core_clk) begin
    budget_record record;

    if (bench.dut.u_dispatch.rst_n !== 1'b1) begin
      flushed += dispatch_queue.size();
      dispatch_queue.delete();
    end else begin
      // count cycles in which the dispatcher head does not move
      if (bench.dut.u_dispatch.head_valid === 1'b1 && bench.dut.u_dispatch.pop !== 1'b1)
        stall_count++;

      // hand the oldest record to its partition
      if (bench.dut.u_dispatch.pop === 1'b1) begin
        if (dispatch_queue.size() == 0)
          bench.fatal("budget monitor: the dispatcher sent a record that was never accepted");
        record = dispatch_queue.pop_front();
        if (bench.dut.u_dispatch.head_data !== record.data)
          bench.fatal($sformatf("budget monitor: dispatcher sends 0x%016h, expected record %0d, 0x%016h",
                                bench.dut.u_dispatch.head_data, record.number, record.data));
        record.dispatch_stalled = stall_count != record.stall_mark;
        hand_over(bench.dut.u_dispatch.target, record);
      end
    end

    // tag each record accepted at the port
    if (bench.nbr_valid === 1'b1 && bench.nbr_ready === 1'b1) begin
      record = '{default: 0};
      record.number = accepted;
      record.data = bench.nbr_data;
      record.accept_cycle = bench.core_cycle;
      record.stall_mark = stall_count;
      dispatch_queue.push_back(record);
      accepted++;
    end
  end

  // Report before the bench gives its verdict
  initial begin
    int outstanding;
    @(bench.run_end);
    outstanding = dispatch_queue.size() + u_partition0.outstanding() + u_partition1.outstanding()
                  + u_partition2.outstanding() + u_partition3.outstanding();

    bench.note($sformatf("budget: %0d records accepted, %0d timed to their first G, %0d dropped (%0d beyond the cutoff, %0d over the neighbor limit), %0d lost in a reset, %0d outstanding",
                         accepted, timed, dropped_cutoff + dropped_limit, dropped_cutoff, dropped_limit, flushed,
                         outstanding));
    bench.note($sformatf("budget: %0d met the condition (nothing ahead, a free lane, no bank wait or conflict), worst %0d cycles, budget %0d",
                         eligible, worst_eligible, FORWARD_BUDGET));
    bench.note($sformatf("budget: not met for %0d with a record ahead in the partition, %0d held in the dispatcher, %0d without a free lane at the head",
                         queue_busy, dispatch_stalled, lanes_busy));
    bench.note($sformatf("budget: not met for %0d held at the head by the contraction bank of their atom, %0d by a full neighbor buffer, %0d with a table bank conflict on the first channel",
                         bank_waits, slot_waits, conflicts));
    bench.note($sformatf("budget: worst overall %0d cycles", worst_overall));
    bench.note("budget: cycles       met  overall");
    foreach (overall_bins[low])
      bench.note($sformatf("budget: %s %5d  %7d", bin_name(low), eligible_bins.exists(low) ? eligible_bins[low] : 0,
                           overall_bins[low]));
    $display("FIGURE budget_records_timed %0d", timed);
    $display("FIGURE budget_records_met %0d", eligible);
    $display("FIGURE budget_worst_met_cycles %0d", worst_eligible);
    $display("FIGURE budget_worst_overall_cycles %0d", worst_overall);

    if (accepted != bench.accepted_total)
      bench.fail($sformatf("budget monitor counted %0d records accepted, the bench %0d", accepted, bench.accepted_total));
    if (outstanding != 0)
      bench.fail($sformatf("budget monitor: %0d records accepted but neither timed nor dropped", outstanding));
    if (eligible == 0)
      bench.fail("budget monitor: no record met the condition, so the forward budget went unchecked");
    if (over_budget > 0)
      bench.fail($sformatf("forward budget: %0d of %0d records that met the condition took more than %0d cycles",
                           over_budget, eligible, FORWARD_BUDGET));
  end

endmodule
