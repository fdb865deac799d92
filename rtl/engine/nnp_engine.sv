// Logrunner-NNP force engine
module nnp_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        nbr_valid,
  input  logic [63:0] nbr_data,
  output logic        nbr_ready,

  output logic        force_valid,
  output logic [79:0] force_data,
  input  logic        force_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int IDLE_SETTLE = 4;

  logic core_rst_sync_n;
  logic core_rst_top_n;
  logic core_rst_bridge_n;
  logic core_rst_regs_n;
  logic core_rst_dispatch_n;
  logic core_rst_fit_n;
  logic core_rst_accum_n;
  logic [3:0] core_rst_link_n;
  logic fab_rst_sync_n;

  // Fabric to core bridge
  logic        bus_start;
  logic        bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [13:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_resp_valid;
  logic        reg_resp_error;
  logic [31:0] reg_resp_rdata;

  // Control
  logic       enable;
  logic       drain;
  logic       drain_seen;
  logic       enable_seen;
  logic       drain_start;
  logic       drain_done;
  logic       draining;
  logic [6:0] frame;
  logic       clearing;
  logic       all_idle;
  logic [2:0] idle_count;
  logic       engine_idle;
  logic       nbr_accepted;
  logic       dispatch_idle;
  logic       fit_idle;
  logic       accum_idle;
  logic       energy_valid;
  logic [15:0] energy_value;

  // Load bus and weight port
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        wt_valid;
  logic        wt_write;
  logic [7:0]  wt_addr;
  logic [31:0] wt_wdata;
  logic        wt_rvalid;
  logic [31:0] wt_rdata;

  // Unit side of the partition links
  logic [3:0]        dispatch_credit;
  logic [3:0]        fit_desc_valid;
  logic [3:0]        fit_desc_first;
  logic [3:0][127:0] fit_desc_data;
  logic [3:0]        fit_desc_credit;
  logic [3:0]        fit_grad_valid;
  logic [3:0]        fit_grad_first;
  logic [3:0][127:0] fit_grad_data;
  logic [3:0]        accum_pair_valid;
  logic [3:0][71:0]  accum_pair_data;
  logic [3:0]        accum_pair_credit;
  logic [3:0]        regs_rvalid;
  logic [3:0][31:0]  regs_rdata;
  logic [3:0]        regs_overflow;
  logic [3:0]        part_idle;

  // Partition ports, top side
  logic [3:0]        to_nbr_valid;
  logic [3:0][63:0]  to_nbr_data;
  logic [3:0]        from_nbr_credit;
  logic [3:0]        from_desc_valid;
  logic [3:0][127:0] from_desc_data;
  logic [3:0]        from_desc_first;
  logic [3:0]        to_desc_credit;
  logic [3:0]        to_grad_valid;
  logic [3:0][127:0] to_grad_data;
  logic [3:0]        to_grad_first;
  logic [3:0]        from_pair_valid;
  logic [3:0][71:0]  from_pair_data;
  logic [3:0]        to_pair_credit;
  logic [3:0]        to_cfg_valid;
  logic [3:0]        to_cfg_write;
  logic [3:0][11:0]  to_cfg_addr;
  logic [3:0][31:0]  to_cfg_wdata;
  logic [3:0]        from_cfg_rvalid;
  logic [3:0][31:0]  from_cfg_rdata;
  logic [3:0]        from_cfg_idle;
  logic [3:0]        from_cfg_overflow;

  assign scan_out = 17'd0;

  // Synchronize resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_rst_sync_n)
  );

  // Copy the core reset per unit
  // Each unit and each partition link gets its own register of the
  // synchronized reset, placed with its loads, so that no reset path crosses
  // the die in one cycle. Every core register sees the reset one cycle later
  // than the synchronizer, all at once.
  always_ff @(posedge core_clk) begin
    core_rst_top_n <= core_rst_sync_n;
    core_rst_bridge_n <= core_rst_sync_n;
    core_rst_regs_n <= core_rst_sync_n;
    core_rst_dispatch_n <= core_rst_sync_n;
    core_rst_fit_n <= core_rst_sync_n;
    core_rst_accum_n <= core_rst_sync_n;
    core_rst_link_n <= {4{core_rst_sync_n}};
  end

  reset_sync u_fab_reset (
    .clk        (fab_clk),
    .async_rst_n(fab_rst_n),
    .sync_rst_n (fab_rst_sync_n)
  );

  // Take host accesses
  ahb_slave u_ahb (
    .clk      (fab_clk),
    .rst_n    (fab_rst_sync_n),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hwdata   (ahb_hwdata),
    .hready   (ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata   (ahb_hrdata),
    .hresp    (ahb_hresp),
    .bus_start(bus_start),
    .bus_write(bus_write),
    .bus_addr (bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ready(bus_ready),
    .bus_done (bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  fab_bridge u_bridge (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_sync_n),
    .fab_start       (bus_start),
    .fab_write       (bus_write),
    .fab_addr        (bus_addr),
    .fab_wdata       (bus_wdata),
    .fab_ready       (bus_ready),
    .fab_done        (bus_done),
    .fab_error       (bus_error),
    .fab_rdata       (bus_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_bridge_n),
    .core_async_rst_n(core_rst_n),
    .core_clearing   (clearing),
    .core_req_valid  (reg_req_valid),
    .core_req_write  (reg_req_write),
    .core_req_addr   (reg_req_addr),
    .core_req_wdata  (reg_req_wdata),
    .core_resp_valid (reg_resp_valid),
    .core_resp_error (reg_resp_error),
    .core_resp_rdata (reg_resp_rdata)
  );

  engine_regs u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_regs_n),
    .req_valid   (reg_req_valid),
    .req_write   (reg_req_write),
    .req_addr    (reg_req_addr),
    .req_wdata   (reg_req_wdata),
    .resp_valid  (reg_resp_valid),
    .resp_error  (reg_resp_error),
    .resp_rdata  (reg_resp_rdata),
    .enable      (enable),
    .drain       (drain),
    .frame       (frame),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .draining    (draining),
    .clearing    (clearing),
    .engine_idle (engine_idle),
    .nbr_accepted(nbr_accepted),
    .energy_valid(energy_valid),
    .energy_value(energy_value),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (regs_rvalid),
    .cfg_rdata   (regs_rdata),
    .cfg_overflow(regs_overflow),
    .wt_valid    (wt_valid),
    .wt_write    (wt_write),
    .wt_addr     (wt_addr),
    .wt_wdata    (wt_wdata),
    .wt_rvalid   (wt_rvalid),
    .wt_rdata    (wt_rdata)
  );

  // Dispatch neighbor records
  nbr_dispatch u_dispatch (
    .clk        (core_clk),
    .rst_n      (core_rst_dispatch_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .clearing   (clearing),
    .drain      (drain),
    .nbr_valid  (nbr_valid),
    .nbr_data   (nbr_data),
    .nbr_ready  (nbr_ready),
    .accepted   (nbr_accepted),
    .part_valid (to_nbr_valid),
    .part_data  (to_nbr_data),
    .part_credit(dispatch_credit),
    .idle       (dispatch_idle)
  );

  // Run the fitting network
  fit_net u_fit (
    .clk         (core_clk),
    .rst_n       (core_rst_fit_n),
    .scan_en     (scan_en),
    .desc_valid  (fit_desc_valid),
    .desc_first  (fit_desc_first),
    .desc_data   (fit_desc_data),
    .desc_credit (fit_desc_credit),
    .grad_valid  (fit_grad_valid),
    .grad_first  (fit_grad_first),
    .grad_data   (fit_grad_data),
    .wt_valid    (wt_valid),
    .wt_write    (wt_write),
    .wt_addr     (wt_addr),
    .wt_wdata    (wt_wdata),
    .wt_rvalid   (wt_rvalid),
    .wt_rdata    (wt_rdata),
    .energy_valid(energy_valid),
    .energy_value(energy_value),
    .idle        (fit_idle)
  );

  // Accumulate and drain forces
  force_accum u_accum (
    .clk        (core_clk),
    .rst_n      (core_rst_accum_n),
    .scan_en    (scan_en),
    .pair_valid (accum_pair_valid),
    .pair_data  (accum_pair_data),
    .pair_credit(accum_pair_credit),
    .drain_start(drain_start),
    .frame      (frame),
    .force_valid(force_valid),
    .force_data (force_data),
    .force_ready(force_ready),
    .drain_done (drain_done),
    .clearing   (clearing),
    .idle       (accum_idle)
  );

  // Register partition links
  // Every signal to or from a partition passes one register here, placed in
  // the spine next to that partition's pins.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_link_n[p]) begin
        dispatch_credit[p] <= 1'b0;
        fit_desc_valid[p] <= 1'b0;
        to_desc_credit[p] <= 1'b0;
        to_grad_valid[p] <= 1'b0;
        accum_pair_valid[p] <= 1'b0;
        to_pair_credit[p] <= 1'b0;
        to_cfg_valid[p] <= 1'b0;
        regs_rvalid[p] <= 1'b0;
        part_idle[p] <= 1'b0;
        regs_overflow[p] <= 1'b0;
      end else begin
        dispatch_credit[p] <= from_nbr_credit[p];
        fit_desc_valid[p] <= from_desc_valid[p];
        to_desc_credit[p] <= fit_desc_credit[p];
        to_grad_valid[p] <= fit_grad_valid[p];
        accum_pair_valid[p] <= from_pair_valid[p];
        to_pair_credit[p] <= accum_pair_credit[p];
        to_cfg_valid[p] <= cfg_valid;
        regs_rvalid[p] <= from_cfg_rvalid[p];
        part_idle[p] <= from_cfg_idle[p];
        regs_overflow[p] <= from_cfg_overflow[p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_link
    logic         desc_clk;
    logic         grad_clk;
    logic         pair_clk;
    logic         desc_first;
    logic [127:0] desc_data;
    logic         grad_first;
    logic [127:0] grad_data;
    logic [71:0]  pair_data;
    logic         cfg_write_copy;
    logic [11:0]  cfg_addr_copy;
    logic [31:0]  cfg_wdata_copy;
    logic [31:0]  cfg_rdata;

    clock_gate u_desc_gate (
      .clk        (core_clk),
      .enable     (from_desc_valid[p]),
      .test_enable(scan_en),
      .gated_clk  (desc_clk)
    );

    clock_gate u_grad_gate (
      .clk        (core_clk),
      .enable     (fit_grad_valid[p]),
      .test_enable(scan_en),
      .gated_clk  (grad_clk)
    );

    clock_gate u_pair_gate (
      .clk        (core_clk),
      .enable     (from_pair_valid[p]),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
    );

    // Register wide data on gated clocks
    always_ff @(posedge desc_clk) begin
      desc_first <= from_desc_first[p];
      desc_data <= from_desc_data[p];
    end

    always_ff @(posedge grad_clk) begin
      grad_first <= fit_grad_first[p];
      grad_data <= fit_grad_data[p];
    end

    always_ff @(posedge pair_clk) begin
      pair_data <= from_pair_data[p];
    end

    // Copy the load bus and read data
    always_ff @(posedge core_clk) begin
      if (cfg_valid) begin
        cfg_write_copy <= cfg_write;
        cfg_addr_copy <= cfg_addr;
        cfg_wdata_copy <= cfg_wdata;
      end
      if (from_cfg_rvalid[p]) begin
        cfg_rdata <= from_cfg_rdata[p];
      end
    end

    assign fit_desc_first[p] = desc_first;
    assign fit_desc_data[p] = desc_data;
    assign to_grad_first[p] = grad_first;
    assign to_grad_data[p] = grad_data;
    assign accum_pair_data[p] = pair_data;
    assign to_cfg_write[p] = cfg_write_copy;
    assign to_cfg_addr[p] = cfg_addr_copy;
    assign to_cfg_wdata[p] = cfg_wdata_copy;
    assign regs_rdata[p] = cfg_rdata;
  end

  // Connect the partitions
  nnp_partition u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_link_n[0]),
    .nbr_valid   (to_nbr_valid[0]),
    .nbr_data    (to_nbr_data[0]),
    .nbr_credit  (from_nbr_credit[0]),
    .desc_valid  (from_desc_valid[0]),
    .desc_data   (from_desc_data[0]),
    .desc_atom   (),
    .desc_first  (from_desc_first[0]),
    .desc_credit (to_desc_credit[0]),
    .grad_valid  (to_grad_valid[0]),
    .grad_data   (to_grad_data[0]),
    .grad_first  (to_grad_first[0]),
    .pair_valid  (from_pair_valid[0]),
    .pair_data   (from_pair_data[0]),
    .pair_credit (to_pair_credit[0]),
    .cfg_valid   (to_cfg_valid[0]),
    .cfg_write   (to_cfg_write[0]),
    .cfg_addr    (to_cfg_addr[0]),
    .cfg_wdata   (to_cfg_wdata[0]),
    .cfg_rvalid  (from_cfg_rvalid[0]),
    .cfg_rdata   (from_cfg_rdata[0]),
    .cfg_idle    (from_cfg_idle[0]),
    .cfg_overflow(from_cfg_overflow[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    ()
  );

  nnp_partition u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_link_n[1]),
    .nbr_valid   (to_nbr_valid[1]),
    .nbr_data    (to_nbr_data[1]),
    .nbr_credit  (from_nbr_credit[1]),
    .desc_valid  (from_desc_valid[1]),
    .desc_data   (from_desc_data[1]),
    .desc_atom   (),
    .desc_first  (from_desc_first[1]),
    .desc_credit (to_desc_credit[1]),
    .grad_valid  (to_grad_valid[1]),
    .grad_data   (to_grad_data[1]),
    .grad_first  (to_grad_first[1]),
    .pair_valid  (from_pair_valid[1]),
    .pair_data   (from_pair_data[1]),
    .pair_credit (to_pair_credit[1]),
    .cfg_valid   (to_cfg_valid[1]),
    .cfg_write   (to_cfg_write[1]),
    .cfg_addr    (to_cfg_addr[1]),
    .cfg_wdata   (to_cfg_wdata[1]),
    .cfg_rvalid  (from_cfg_rvalid[1]),
    .cfg_rdata   (from_cfg_rdata[1]),
    .cfg_idle    (from_cfg_idle[1]),
    .cfg_overflow(from_cfg_overflow[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    ()
  );

  nnp_partition u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_link_n[2]),
    .nbr_valid   (to_nbr_valid[2]),
    .nbr_data    (to_nbr_data[2]),
    .nbr_credit  (from_nbr_credit[2]),
    .desc_valid  (from_desc_valid[2]),
    .desc_data   (from_desc_data[2]),
    .desc_atom   (),
    .desc_first  (from_desc_first[2]),
    .desc_credit (to_desc_credit[2]),
    .grad_valid  (to_grad_valid[2]),
    .grad_data   (to_grad_data[2]),
    .grad_first  (to_grad_first[2]),
    .pair_valid  (from_pair_valid[2]),
    .pair_data   (from_pair_data[2]),
    .pair_credit (to_pair_credit[2]),
    .cfg_valid   (to_cfg_valid[2]),
    .cfg_write   (to_cfg_write[2]),
    .cfg_addr    (to_cfg_addr[2]),
    .cfg_wdata   (to_cfg_wdata[2]),
    .cfg_rvalid  (from_cfg_rvalid[2]),
    .cfg_rdata   (from_cfg_rdata[2]),
    .cfg_idle    (from_cfg_idle[2]),
    .cfg_overflow(from_cfg_overflow[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    ()
  );

  nnp_partition u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_link_n[3]),
    .nbr_valid   (to_nbr_valid[3]),
    .nbr_data    (to_nbr_data[3]),
    .nbr_credit  (from_nbr_credit[3]),
    .desc_valid  (from_desc_valid[3]),
    .desc_data   (from_desc_data[3]),
    .desc_atom   (),
    .desc_first  (from_desc_first[3]),
    .desc_credit (to_desc_credit[3]),
    .grad_valid  (to_grad_valid[3]),
    .grad_data   (to_grad_data[3]),
    .grad_first  (to_grad_first[3]),
    .pair_valid  (from_pair_valid[3]),
    .pair_data   (from_pair_data[3]),
    .pair_credit (to_pair_credit[3]),
    .cfg_valid   (to_cfg_valid[3]),
    .cfg_write   (to_cfg_write[3]),
    .cfg_addr    (to_cfg_addr[3]),
    .cfg_wdata   (to_cfg_wdata[3]),
    .cfg_rvalid  (from_cfg_rvalid[3]),
    .cfg_rdata   (from_cfg_rdata[3]),
    .cfg_idle    (from_cfg_idle[3]),
    .cfg_overflow(from_cfg_overflow[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    ()
  );

  // Settle engine idle
  // Units report idle through registers of different depth, so an item in
  // transit between two of them can leave every flag high for a cycle or two.
  // Idle counts only after IDLE_SETTLE quiet cycles. The dispatcher shows a
  // record as busy two edges after it is accepted, and it still accepts one
  // in the cycle after the drain bit is set or CTRL.enable clears. So each of
  // those two changes restarts the count, and engine_idle is low from the
  // next edge until every record accepted up to then shows in the count.
  assign all_idle = dispatch_idle && (&part_idle) && fit_idle && accum_idle
                    && !(|fit_desc_valid) && !(|to_grad_valid) && !(|accum_pair_valid)
                    && !clearing && !draining && !(drain && !drain_seen) && !(enable_seen && !enable);

  always_ff @(posedge core_clk) begin
    if (!core_rst_top_n) begin
      idle_count <= '0;
      engine_idle <= 1'b0;
    end else if (!all_idle) begin
      idle_count <= '0;
      engine_idle <= 1'b0;
    end else if (idle_count != 3'(IDLE_SETTLE)) begin
      idle_count <= idle_count + 3'd1;
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= 1'b1;
    end
  end

  // Start and end the drain
  // The start waits until the drain bit has been seen for a cycle, so that it
  // reads engine_idle after the restart above, never the idle that stood
  // before the bit was set.
  always_ff @(posedge core_clk) begin
    if (!core_rst_top_n) begin
      drain_seen <= 1'b0;
      enable_seen <= 1'b0;
      drain_start <= 1'b0;
      draining <= 1'b0;
    end else begin
      drain_seen <= drain;
      enable_seen <= enable;
      drain_start <= drain && drain_seen && engine_idle && !draining && !drain_start;
      if (drain_start) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
