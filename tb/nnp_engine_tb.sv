// Logrunner-NNP engine testbench
`timescale 1ns/1ps

module nnp_engine_tb;

  // register map
  localparam logic [15:0] REG_CTRL         = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_FRAME        = 16'h0008;
  localparam logic [15:0] REG_ENERGY_RUN   = 16'h000C;
  localparam logic [15:0] REG_ENERGY_FRAME = 16'h0010;
  localparam logic [15:0] REG_NBR_COUNT    = 16'h0014;
  localparam logic [15:0] REG_ATOM_COUNT   = 16'h0018;
  localparam logic [15:0] REG_CUTOFF       = 16'h001C;
  localparam logic [15:0] REG_UNMAPPED     = 16'h0100;
  localparam logic [15:0] WEIGHT_BASE      = 16'h1000;
  localparam logic [15:0] TABLE_BASE       = 16'h8000;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DRAIN  = 32'h2;

  localparam int STATUS_IDLE      = 0;
  localparam int STATUS_DRAINING  = 1;
  localparam int STATUS_CLEARING  = 2;
  localparam int STATUS_OVERFLOW  = 3;
  localparam int STATUS_ENERGY_OV = 4;
  localparam int STATUS_ENABLE    = 5;

  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int ATOMS        = 512;
  localparam int TABLE_WORDS  = 1024;
  localparam int WEIGHT_WORDS = 128;
  localparam int WEIGHT_WORDS_USED = 107;
  localparam int MAX_FRAMES   = 8;
  localparam int SWEEP_CYCLES = 128;
  localparam int RATE_TARGET  = 950;

  // Drive every input a little after the clock edge that samples the last
  // value, because a simulator may run a blocking or initial-block assignment
  // ahead of the flops that share that edge.
  localparam real DRIVE_SKEW_NS = 0.1;

  // limits of the bench's own waits
  localparam int AHB_WAIT_LIMIT   = 400;
  localparam int NBR_STALL_LIMIT  = 20000;
  localparam int DRAIN_WAIT_LIMIT = 40000;
  localparam int POLL_LIMIT       = 2000;

  // records offered back to back across a drain write
  localparam int STREAM_RECORDS = 16;
  localparam int STREAM_STALL   = 32;

  // core reset against AHB-Lite accesses
  localparam int RESET_HOLD_ROUNDS = 8;
  localparam int RESET_HOLD_GAP    = 32;
  localparam int RACE_OFFSETS      = 28;

  // The fabric side sees a core reset through a two-flop synchronizer and
  // answers through one more register, so an access may still end OKAY up to
  // the third fab_clk edge after core_rst_n falls. Any later answer must be
  // ERROR.
  localparam int RESET_SEEN_EDGES = 3;

  // Port-visible bound for one record through an empty engine, in core cycles.
  // Accepted record to first G (18), the other 7 channels, 4 descriptor beats,
  // descriptor to gradient (2 passes of 208 plus 8), 4 gradient beats, one
  // neighbor-buffer read (4), the reverse unit's geometry (2) and switching (4)
  // latencies, and 64 cycles for the stages that have no stated count: the
  // contraction close, the registers between the levels, the force arithmetic,
  // the accumulator update, the idle round trip with its 8-cycle hold-off and
  // the first drain read. A pass of the whole bound shows that the record went
  // through without waiting on any later event. It cannot show the 18-cycle
  // forward budget itself, because an overrun smaller than the slack of the
  // other terms (the fitting network alone has about 200 cycles of slack when
  // idle) passes unseen.
  localparam int FORWARD_BUDGET = 18;
  localparam int SINGLE_RECORD_BOUND = FORWARD_BUDGET + 7 + 4 + (2 * 208 + 8) + 4 + 4 + 2 + 4 + 64;

  // clocks and resets
  real  core_period_ns = 0.937;
  real  core_high_ns;
  real  core_low_ns;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // neighbor and force ports
  logic        nbr_valid = 1'b0;
  logic [63:0] nbr_data = '0;
  wire         nbr_ready;
  wire         force_valid;
  wire  [79:0] force_data;
  logic        force_ready = 1'b1;

  // AHB-Lite bus, one slave
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  wire  [16:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  nnp_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .nbr_valid     (nbr_valid),
    .nbr_data      (nbr_data),
    .nbr_ready     (nbr_ready),
    .force_valid   (force_valid),
    .force_data    (force_data),
    .force_ready   (force_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (17'b0),
    .scan_out      (scan_out)
  );

  // run state
  string test_name = "";
  string step = "start";
  string cases_root = "tests/cases";
  string case_name = "";
  string case_dir = "";
  int    error_count = 0;
  int    core_cycle = 0;
  int    seed = 1;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // core clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.937;
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  int fab_edges = 0;

  // Start the fabric clock at an odd offset so that its edges drift against
  // the core clock's instead of repeating one phase. Count rising edges here
  // in the generator, so that a process woken by an edge already sees it
  // counted.
  initial begin
    #(0.3137);
    forever begin
      #(1.25) fab_clk = ~fab_clk;
      if (fab_clk)
        fab_edges++;
    end
  end

  // reporting
  event run_end;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 60)
      $display("[%t] ERROR (%s): %s", $realtime, step, message);
    else if (error_count == 61)
      $display("[%t] further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  function automatic void fatal(input string message);
    $display("[%t] ERROR (%s): %s", $realtime, step, message);
    $display("BENCH FAIL %s: %0d errors before a fatal one", test_name, error_count);
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int signed_field(input logic [20:0] value);
    return int'(signed'(value));
  endfunction

  // AHB-Lite master

  logic [15:0] xfer_addr[$];
  logic        xfer_write[$];
  logic [31:0] xfer_wdata[$];
  logic [2:0]  xfer_size[$];
  logic [31:0] xfer_rdata[$];
  logic        xfer_error[$];
  bit          ahb_aborted = 1'b0;
  bit          ahb_release_fab_reset = 1'b0;
  int          ahb_first_address_cycle = 0;
  int          ahb_first_address_edge = 0;
  int          ahb_address_count = 0;
  int          ahb_done_cycle = 0;

  int          ahb_requests = 0;
  int          ahb_served = 0;

  function automatic void ahb_clear();
    xfer_addr.delete();
    xfer_write.delete();
    xfer_wdata.delete();
    xfer_size.delete();
  endfunction

  function automatic void ahb_queue(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                    input logic [2:0] size);
    xfer_write.push_back(write);
    xfer_addr.push_back(addr);
    xfer_wdata.push_back(data);
    xfer_size.push_back(size);
  endfunction

  // Hand the queued list to the master process and wait for it. One process
  // owns the bus, so the transfer code exists once however many callers.
  task automatic ahb_execute();
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize = xfer_size[index];
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
  endtask

  // Wait for an edge with hready high. A fabric reset from the bench ends the
  // transfer list, as it would reset a real master.
  task automatic ahb_wait_ready();
    int cycles;
    cycles = 0;
    forever begin
      @(posedge fab_clk);
      if (fab_rst_n !== 1'b1) begin
        ahb_aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        return;
      cycles++;
      if (cycles > AHB_WAIT_LIMIT)
        fatal($sformatf("hreadyout low for %0d fab_clk cycles (haddr 0x%04h)", cycles, ahb_haddr));
    end
  endtask

  // Run the queued transfers back to back: each address phase overlaps the
  // data phase of the one before.
  task automatic ahb_run();
    int count;
    count = xfer_addr.size();
    xfer_rdata.delete();
    xfer_error.delete();
    ahb_aborted = 1'b0;
    if (count == 0)
      return;

    @(posedge fab_clk);
    #(DRIVE_SKEW_NS);
    if (ahb_release_fab_reset)
      fab_rst_n = 1'b1;
    ahb_drive_address(0);

    for (int k = 0; k <= count; k++) begin
      ahb_wait_ready();
      if (ahb_aborted) begin
        #(DRIVE_SKEW_NS);
        ahb_drive_idle();
        return;
      end
      if (k == 0) begin
        ahb_first_address_cycle = core_cycle;
        ahb_first_address_edge = fab_edges;
        ahb_address_count++;
      end
      if (k > 0) begin
        xfer_rdata.push_back(ahb_hrdata);
        xfer_error.push_back(ahb_hresp !== 1'b0);
      end
      if (k < count) begin
        #(DRIVE_SKEW_NS);
        ahb_hwdata = xfer_wdata[k];
        if (k + 1 < count)
          ahb_drive_address(k + 1);
        else
          ahb_drive_idle();
      end
    end
    ahb_done_cycle = core_cycle;
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_requests != ahb_served);
      ahb_run();
      ahb_served++;
    end
  end

  task automatic ahb_single(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    ahb_clear();
    ahb_queue(write, addr, wdata, size);
    ahb_execute();
    if (ahb_aborted) begin
      rdata = 'x;
      error = 1'b1;
    end else begin
      rdata = xfer_rdata[0];
      error = xfer_error[0];
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb_single(1'b0, addr, 32'h0, HSIZE_WORD, data, error);
    if (error)
      fail($sformatf("read of 0x%04h got ERROR", addr));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_single(1'b1, addr, data, HSIZE_WORD, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, addr));
  endtask

  // register checks, read as one pipelined list
  logic [15:0] check_addr[$];
  logic [31:0] check_mask[$];
  logic [31:0] check_value[$];
  string       check_name[$];

  function automatic void check_add(input logic [15:0] addr, input logic [31:0] mask,
                                    input logic [31:0] expected, input string name);
    check_addr.push_back(addr);
    check_mask.push_back(mask);
    check_value.push_back(expected);
    check_name.push_back(name);
  endfunction

  task automatic check_run();
    ahb_clear();
    foreach (check_addr[k])
      ahb_queue(1'b0, check_addr[k], 32'h0, HSIZE_WORD);
    ahb_execute();
    foreach (check_addr[k]) begin
      if (ahb_aborted || k >= xfer_rdata.size())
        fail($sformatf("%s not read", check_name[k]));
      else if (xfer_error[k])
        fail($sformatf("%s: read of 0x%04h got ERROR", check_name[k], check_addr[k]));
      else if ((xfer_rdata[k] & check_mask[k]) !== (check_value[k] & check_mask[k]))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", check_name[k], xfer_rdata[k],
                       check_value[k], check_mask[k]));
    end
    check_addr.delete();
    check_mask.delete();
    check_value.delete();
    check_name.delete();
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] mask,
                           input logic [31:0] expected, input string name);
    check_add(addr, mask, expected, name);
    check_run();
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] data;
    logic error;
    ahb_single(write, addr, wdata, size, data, error);
    if (!error)
      fail($sformatf("%s: %s of 0x%04h (hsize %0d) got OKAY, expected ERROR",
                     what, write ? "write" : "read", addr, size));
  endtask

  // accesses that must be refused, run as one pipelined list
  string refuse_what[$];

  function automatic void refuse_add(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                     input logic [2:0] size, input string what);
    if (refuse_what.size() == 0)
      ahb_clear();
    ahb_queue(write, addr, wdata, size);
    refuse_what.push_back(what);
  endfunction

  task automatic refuse_run();
    ahb_execute();
    foreach (refuse_what[k])
      if (ahb_aborted || k >= xfer_error.size() || !xfer_error[k])
        fail($sformatf("%s: %s of 0x%04h (hsize %0d) got OKAY, expected ERROR", refuse_what[k],
                       xfer_write[k] ? "write" : "read", xfer_addr[k], xfer_size[k]));
    refuse_what.delete();
  endtask

  // two-cycle ERROR response
  logic ahb_previous_ready = 1'b1;
  logic ahb_previous_resp = 1'b0;
  bit   ahb_checks_on = 1'b0;

  always @(posedge fab_clk) begin
    if (ahb_checks_on && fab_rst_n === 1'b1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("hreadyout or hresp unknown");
      else if (ahb_hreadyout && ahb_hresp && !(!ahb_previous_ready && ahb_previous_resp))
        fail("ERROR response without its first cycle (hreadyout low, hresp high)");
      else if (!ahb_previous_ready && ahb_previous_resp && !ahb_hresp)
        fail("first ERROR cycle not followed by the second");
    end
    ahb_previous_ready <= ahb_hreadyout;
    ahb_previous_resp <= ahb_hresp;
  end

  // case files

  logic [63:0] table_words[TABLE_WORDS];
  logic [63:0] weight_words[WEIGHT_WORDS];
  logic [63:0] file_words[$];
  int          loaded_tables[$];
  logic [63:0] records[$];
  logic [62:0] expected_force[MAX_FRAMES][ATOMS];
  int          frame_first_record[MAX_FRAMES];
  int          frame_record_count[MAX_FRAMES];
  int          case_frames = 0;
  int          case_atoms[MAX_FRAMES];
  logic [31:0] case_energy[MAX_FRAMES];
  logic        case_overflow[MAX_FRAMES];
  logic [23:0] case_rc2 = 24'hFFFFFF;

  function automatic bit hex_digit(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  // Read one 16-digit hex word a line, and fail on anything but that, blank
  // lines and // comments.
  function automatic void read_hex_file(input string path, input int expected_lines);
    int    fd;
    int    line_number;
    string line;
    logic [63:0] word;
    file_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      line = trim(line);
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//"))
        continue;
      if (line.len() != 16)
        fatal($sformatf("%s line %0d: '%s' is not 16 hex digits", path, line_number, line));
      for (int c = 0; c < 16; c++)
        if (!hex_digit(line[c]))
          fatal($sformatf("%s line %0d: '%s' is not 16 hex digits", path, line_number, line));
      void'($sscanf(line, "%h", word));
      file_words.push_back(word);
    end
    $fclose(fd);
    if (file_words.size() != expected_lines)
      fatal($sformatf("%s holds %0d words, expected %0d", path, file_words.size(), expected_lines));
  endfunction

  task automatic read_case_file();
    int    fd;
    string path;
    string line;
    string key;
    string value;
    int    frame;
    int    number;
    bit    seen_frames;
    bit    seen_rc2;
    bit    seen[4][MAX_FRAMES];

    path = {case_dir, "/case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    seen_frames = 1'b0;
    seen_rc2 = 1'b0;
    for (int f = 0; f < MAX_FRAMES; f++)
      for (int k = 0; k < 4; k++)
        seen[k][f] = 1'b0;

    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (line.len() == 0)
        continue;
      if ($sscanf(line, "%s %s", key, value) != 2)
        fatal($sformatf("%s: cannot read line '%s'", path, line));
      if (key == "frames") begin
        void'($sscanf(value, "%d", case_frames));
        seen_frames = 1'b1;
      end else if (key == "rc2") begin
        void'($sscanf(value, "%h", case_rc2));
        seen_rc2 = 1'b1;
      end else begin
        int kind;
        kind = -1;
        if (key.len() > 9 && key.substr(0, 8) == "records_f") begin
          kind = 0;
          frame = key.substr(9, key.len() - 1).atoi();
        end else if (key.len() > 8 && key.substr(0, 7) == "energy_f") begin
          kind = 1;
          frame = key.substr(8, key.len() - 1).atoi();
        end else if (key.len() > 10 && key.substr(0, 9) == "overflow_f") begin
          kind = 2;
          frame = key.substr(10, key.len() - 1).atoi();
        end else if (key.len() > 7 && key.substr(0, 6) == "atoms_f") begin
          kind = 3;
          frame = key.substr(7, key.len() - 1).atoi();
        end
        if (kind < 0)
          continue;
        if (frame < 0 || frame >= MAX_FRAMES)
          fatal($sformatf("%s: frame %0d out of range", path, frame));
        void'($sscanf(value, "%d", number));
        case (kind)
          0: frame_record_count[frame] = number;
          1: case_energy[frame] = number;
          2: case_overflow[frame] = (number != 0);
          default: case_atoms[frame] = number;
        endcase
        seen[kind][frame] = 1'b1;
      end
    end
    $fclose(fd);

    if (!seen_frames || case_frames < 1 || case_frames > MAX_FRAMES)
      fatal($sformatf("%s: missing or bad 'frames' line", path));
    if (!seen_rc2)
      fatal($sformatf("%s: missing 'rc2' line", path));
    for (int f = 0; f < case_frames; f++)
      for (int k = 0; k < 4; k++)
        if (!seen[k][f])
          fatal($sformatf("%s: frame %0d lacks one of records, energy, overflow, atoms", path, f));
  endtask

  // Load every file of the case and check that its frames close their atoms.
  task automatic open_case(input string name);
    int lasts;
    step = {"open ", name};
    case_name = name;
    case_dir = {cases_root, "/", name};
    read_case_file();

    read_hex_file({case_dir, "/tables.hex"}, TABLE_WORDS);
    foreach (table_words[n])
      table_words[n] = file_words[n];
    read_hex_file({case_dir, "/weights.hex"}, WEIGHT_WORDS);
    foreach (weight_words[n])
      weight_words[n] = file_words[n];

    records.delete();
    for (int f = 0; f < case_frames; f++) begin
      read_hex_file($sformatf("%s/records_f%0d.hex", case_dir, f), frame_record_count[f]);
      frame_first_record[f] = records.size();
      lasts = 0;
      foreach (file_words[n]) begin
        records.push_back(file_words[n]);
        lasts += int'(file_words[n][63]);
      end
      if (frame_record_count[f] > 0 && !file_words[frame_record_count[f] - 1][63])
        fatal($sformatf("%s frame %0d: last record does not close its atom", name, f));
      if (lasts != case_atoms[f])
        fatal($sformatf("%s frame %0d: %0d records carry last, case file says %0d atoms",
                        name, f, lasts, case_atoms[f]));

      read_hex_file($sformatf("%s/expect_f%0d.hex", case_dir, f), ATOMS);
      foreach (file_words[a]) begin
        if (file_words[a][63])
          fatal($sformatf("%s expect_f%0d line %0d: bit 63 set", name, f, a + 1));
        expected_force[f][a] = file_words[a][62:0];
      end
    end
    note($sformatf("case %s: %0d frame(s), %0d records, rc2 0x%06h", name, case_frames, records.size(), case_rc2));
  endtask

  // neighbor records

  int          nbr_gap_percent = 0;
  logic [31:0] nbr_random = 32'h2545F491;
  bit          driver_stop = 1'b0;
  int          accepted_total = 0;
  int          accepted_base = 0;
  int          send_accepted = 0;
  int          send_first_cycle = 0;
  int          send_last_cycle = 0;
  bit          core_checks_on = 1'b0;
  bit          ports_quiet = 1'b0;

  int nbr_stall_cycles = 0;
  bit accept_logging = 1'b0;
  int accept_log[$];

  always @(posedge core_clk) begin
    if (nbr_valid === 1'b1 && nbr_ready === 1'b1)
      accepted_total <= accepted_total + 1;
    if (accept_logging && nbr_valid === 1'b1 && nbr_ready === 1'b1)
      accept_log.push_back(core_cycle);
    if (nbr_valid === 1'b1 && nbr_ready !== 1'b1)
      nbr_stall_cycles <= nbr_stall_cycles + 1;
    if (core_checks_on && $isunknown(nbr_ready))
      fail("nbr_ready unknown");
    if (ports_quiet && nbr_ready === 1'b1)
      fail("nbr_ready high while the core is in reset or clearing, or disabled");
  end

  // Offer records[first..last] at one a cycle, with random gaps when asked.
  // driver_stop ends the list at the next edge, leaving nbr_valid as it is.
  task automatic drive_records(input int first, input int last);
    int stall;
    send_accepted = 0;
    @(posedge core_clk);
    for (int n = first; n <= last; n++) begin
      while (nbr_gap_percent > 0 && (nbr_random % 100) < nbr_gap_percent) begin
        nbr_random = xorshift(nbr_random);
        #(DRIVE_SKEW_NS);
        nbr_valid = 1'b0;
        @(posedge core_clk);
        if (driver_stop)
          return;
      end
      nbr_random = xorshift(nbr_random);
      #(DRIVE_SKEW_NS);
      nbr_valid = 1'b1;
      nbr_data = records[n];
      stall = 0;
      forever begin
        @(posedge core_clk);
        if (driver_stop)
          return;
        if (nbr_ready === 1'b1)
          break;
        stall++;
        if (stall > NBR_STALL_LIMIT)
          fatal($sformatf("record %0d not accepted after %0d cycles", n, stall));
      end
      if (send_accepted == 0)
        send_first_cycle = core_cycle;
      send_last_cycle = core_cycle;
      send_accepted++;
    end
    #(DRIVE_SKEW_NS);
    nbr_valid = 1'b0;
  endtask

  int nbr_requests = 0;
  int nbr_served = 0;
  int send_from = 0;
  int send_to = 0;

  task automatic send_records(input int first, input int last);
    send_from = first;
    send_to = last;
    nbr_requests++;
    wait (nbr_served == nbr_requests);
  endtask

  initial begin : nbr_driver
    forever begin
      wait (nbr_requests != nbr_served);
      drive_records(send_from, send_to);
      nbr_served++;
    end
  end

  // index of the first record of the atom that holds record n
  function automatic int atom_start(input int n, input int frame);
    int k;
    k = n;
    while (k > frame_first_record[frame] && !records[k - 1][63])
      k--;
    return k;
  endfunction

  // force records

  int          force_backpressure_percent = 0;
  logic [31:0] force_random = 32'h7F4A7C15;
  logic [79:0] force_log[$];
  int          force_log_cycle[$];
  bit          drain_expected = 1'b0;
  logic        force_stalled = 1'b0;
  int          accepted_at_drain_end = 0;
  logic [79:0] force_stalled_data = '0;

  always @(posedge core_clk) begin
    force_random <= xorshift(force_random);
    if (force_backpressure_percent > 0)
      force_ready <= (force_random % 100) >= force_backpressure_percent;
    else
      force_ready <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_checks_on) begin
      if ($isunknown(force_valid))
        fail("force_valid unknown");
      else if (force_valid) begin
        if ($isunknown(force_data))
          fail("force_data unknown while force_valid");
        if (force_stalled && force_data !== force_stalled_data)
          fail("force_data changed while force_ready was low");
        if (force_ready) begin
          if (!drain_expected)
            fail($sformatf("force record outside a drain: 0x%020h", force_data));
          force_log.push_back(force_data);
          force_log_cycle.push_back(core_cycle);
          if (force_log.size() == ATOMS)
            accepted_at_drain_end = accepted_total + int'(nbr_valid === 1'b1 && nbr_ready === 1'b1);
        end
      end else if (force_stalled)
        fail("force_valid fell while force_ready was low");
    end
    if (ports_quiet && force_valid === 1'b1)
      fail("force_valid high while the core is in reset or clearing");
    force_stalled <= core_checks_on && force_valid === 1'b1 && !force_ready;
    force_stalled_data <= force_data;
  end

  // engine steps

  int atoms_expected = 0;
  int drain_accepted_at_write = 0;
  int drain_last_cycle = 0;
  int drain_first_cycle = 0;
  bit overflow_expected = 1'b0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Poll STATUS until the core side answers. Every access behind the bridge
  // gets ERROR while the core is in reset or clearing.
  task automatic wait_clearing_done(output int cycles);
    logic [31:0] data;
    logic error;
    int start;
    int polls;
    start = core_cycle;
    polls = 0;
    forever begin
      ahb_single(1'b0, REG_STATUS, 32'h0, HSIZE_WORD, data, error);
      if (!error)
        break;
      polls++;
      if (polls > POLL_LIMIT)
        fatal("STATUS still answers ERROR after the reset sweep should have ended");
    end
    cycles = ahb_done_cycle - start;
    if (data[STATUS_CLEARING])
      fail($sformatf("STATUS read OKAY while clearing (0x%08h)", data));
  endtask

  task automatic check_reset_values();
    check_add(REG_CTRL, 32'h0000_0033, 32'h0, "CTRL after reset");
    check_add(REG_STATUS, 32'h0000_003F, 32'h1, "STATUS after reset");
    check_add(REG_FRAME, 32'h0000_007F, 32'h0, "FRAME after reset");
    check_add(REG_ENERGY_RUN, 32'hFFFF_FFFF, 32'h0, "ENERGY_RUN after reset");
    check_add(REG_ENERGY_FRAME, 32'hFFFF_FFFF, 32'h0, "ENERGY_FRAME after reset");
    check_add(REG_NBR_COUNT, 32'hFFFF_FFFF, 32'h0, "NBR_COUNT after reset");
    check_add(REG_ATOM_COUNT, 32'hFFFF_FFFF, 32'h0, "ATOM_COUNT after reset");
    check_add(REG_CUTOFF, 32'h00FF_FFFF, 32'hFFFFFF, "CUTOFF after reset");
    check_run();
  endtask

  // Reset both domains, releasing the fabric side first.
  task automatic reset_engine();
    int cycles;
    step = "reset";
    note("reset both domains");
    core_checks_on = 1'b0;
    ahb_checks_on = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    nbr_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (6) @(posedge fab_clk);
    #(DRIVE_SKEW_NS);
    fab_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    ahb_checks_on = 1'b1;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b1;
    accepted_base = accepted_total;
    wait_clearing_done(cycles);
    core_checks_on = 1'b1;
    note($sformatf("core answers %0d core cycles after its reset release", cycles));
    check_reset_values();
    atoms_expected = 0;
    overflow_expected = 1'b0;
  endtask

  // Load the table words of every segment that an in-cutoff record of the
  // case reaches, and the weight words that the network reads. Words that no
  // lookup reaches are left out to keep the runs short, because each word
  // costs two bridge round trips.
  task automatic load_memories();
    int errors;
    bit used[TABLE_WORDS / 8];
    step = "load";
    foreach (used[s])
      used[s] = 1'b0;
    foreach (records[n]) begin
      int dx;
      int dy;
      int dz;
      int r2;
      dx = int'(signed'(records[n][14:0]));
      dy = int'(signed'(records[n][29:15]));
      dz = int'(signed'(records[n][44:30]));
      r2 = dx * dx + dy * dy + dz * dz;
      if (r2 < int'(case_rc2))
        used[r2[23:17]] = 1'b1;
    end
    loaded_tables.delete();
    foreach (used[s])
      if (used[s])
        for (int c = 0; c < 8; c++)
          loaded_tables.push_back(8 * s + c);

    note($sformatf("load %0d table words (%0d segments) and %0d weight words", loaded_tables.size(),
                   loaded_tables.size() / 8, WEIGHT_WORDS_USED));
    ahb_clear();
    foreach (loaded_tables[k]) begin
      ahb_queue(1'b1, TABLE_BASE + 16'(8 * loaded_tables[k]), table_words[loaded_tables[k]][31:0], HSIZE_WORD);
      ahb_queue(1'b1, TABLE_BASE + 16'(8 * loaded_tables[k] + 4), table_words[loaded_tables[k]][63:32], HSIZE_WORD);
    end
    for (int w = 0; w < WEIGHT_WORDS_USED; w++) begin
      ahb_queue(1'b1, WEIGHT_BASE + 16'(8 * w), weight_words[w][31:0], HSIZE_WORD);
      ahb_queue(1'b1, WEIGHT_BASE + 16'(8 * w + 4), weight_words[w][63:32], HSIZE_WORD);
    end
    ahb_execute();
    errors = 0;
    foreach (xfer_error[k])
      errors += int'(xfer_error[k]);
    if (ahb_aborted || xfer_error.size() != xfer_addr.size())
      fail("load burst did not complete");
    if (errors > 0)
      fail($sformatf("%0d of %0d load writes got ERROR", errors, xfer_addr.size()));
  endtask

  // Read back loaded table words from every partition, and loaded weights.
  task automatic check_memories(input string what);
    int index[$];
    int mismatches;
    int count;
    step = {"readback ", what};
    mismatches = 0;
    count = loaded_tables.size();
    ahb_clear();
    for (int sel = 0; sel < 4; sel++) begin
      ahb_queue(1'b1, REG_CTRL, 32'(sel) << 4, HSIZE_WORD);
      for (int k = 0; k < 4; k++) begin
        int n;
        n = loaded_tables[(sel * 4 + k) * 37 % count];
        index.push_back(n);
        ahb_queue(1'b0, TABLE_BASE + 16'(8 * n), 32'h0, HSIZE_WORD);
        ahb_queue(1'b0, TABLE_BASE + 16'(8 * n + 4), 32'h0, HSIZE_WORD);
      end
    end
    ahb_queue(1'b1, REG_CTRL, 32'h0, HSIZE_WORD);
    for (int w = 0; w < WEIGHT_WORDS_USED; w += 15) begin
      ahb_queue(1'b0, WEIGHT_BASE + 16'(8 * w), 32'h0, HSIZE_WORD);
      ahb_queue(1'b0, WEIGHT_BASE + 16'(8 * w + 4), 32'h0, HSIZE_WORD);
    end
    ahb_execute();

    // every partition has one CTRL write and four words ahead of the weights
    for (int k = 0; k < 16; k++) begin
      logic [63:0] word;
      int slot;
      slot = (k / 4) * 9 + 1 + 2 * (k % 4);
      word = {xfer_rdata[slot + 1], xfer_rdata[slot]};
      if (xfer_error[slot] || xfer_error[slot + 1] || word !== table_words[index[k]]) begin
        mismatches++;
        fail($sformatf("partition %0d table word %0d reads 0x%016h, expected 0x%016h", k / 4,
                       index[k], word, table_words[index[k]]));
      end
    end
    for (int w = 0; w < WEIGHT_WORDS_USED; w += 15) begin
      logic [63:0] word;
      int slot;
      slot = 37 + 2 * (w / 15);
      word = {xfer_rdata[slot + 1], xfer_rdata[slot]};
      if (xfer_error[slot] || xfer_error[slot + 1] || word !== weight_words[w]) begin
        mismatches++;
        fail($sformatf("weight word %0d reads 0x%016h, expected 0x%016h", w, word, weight_words[w]));
      end
    end
    foreach (xfer_error[k])
      if (xfer_error[k] && (k % 9 == 0) && k < 37)
        fail("CTRL write in the readback list got ERROR");
    note($sformatf("readback %s: %0d mismatches", what, mismatches));
  endtask

  task automatic set_cutoff();
    reg_write(REG_CUTOFF, {8'h0, case_rc2});
    check_reg(REG_CUTOFF, 32'h00FF_FFFF, {8'h0, case_rc2}, "CUTOFF");
  endtask

  task automatic enable_engine();
    reg_write(REG_CTRL, CTRL_ENABLE);
    check_reg(REG_STATUS, 32'h1 << STATUS_ENABLE, 32'h1 << STATUS_ENABLE, "STATUS.enable");
  endtask

  task automatic prepare_case(input string name);
    reset_engine();
    open_case(name);
    load_memories();
    check_memories("after load");
    set_cutoff();
    enable_engine();
  endtask

  // Write the drain bit, and unless the next frame follows at once, confirm
  // that it reads 1 while the sweep runs.
  task automatic start_drain(input bit read_back, input logic [31:0] ctrl = CTRL_ENABLE | CTRL_DRAIN);
    logic [31:0] data;
    drain_expected = 1'b1;
    force_log.delete();
    force_log_cycle.delete();
    reg_write(REG_CTRL, ctrl);
    drain_accepted_at_write = accepted_total;
    if (read_back) begin
      reg_read(REG_CTRL, data);
      if (!data[1] && force_log.size() < ATOMS)
        fail("CTRL.drain reads 0 before the drain has finished");
    end
  endtask

  // Collect and check the 512 force records of one drain.
  task automatic finish_drain(input int frame, input int frame_number, input bit next_frame_offered);
    int waited;
    int mismatches;
    logic [31:0] data;
    step = $sformatf("drain %0d", frame_number);
    waited = 0;
    while (force_log.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_WAIT_LIMIT)
        fatal($sformatf("no force record %0d cycles after the drain write", waited));
    end

    // the sweep runs for at least 512 cycles, so a read now must see it
    reg_read(REG_STATUS, data);
    if (!data[STATUS_DRAINING] && force_log.size() < ATOMS)
      fail($sformatf("STATUS 0x%08h does not show draining while force records go out", data));

    while (force_log.size() < ATOMS) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_WAIT_LIMIT)
        fatal($sformatf("only %0d of %0d force records after %0d cycles", force_log.size(), ATOMS, waited));
    end
    drain_first_cycle = force_log_cycle[0];
    drain_last_cycle = force_log_cycle[ATOMS - 1];

    mismatches = 0;
    for (int a = 0; a < ATOMS; a++) begin
      logic [79:0] record;
      record = force_log[a];
      if (record[79] !== (a == ATOMS - 1) || record[78:72] !== 7'(frame_number) ||
          record[71:63] !== 9'(a) || record[62:0] !== expected_force[frame][a]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("record %0d: last %0d frame %0d atom %0d f=(%0d,%0d,%0d), expected last %0d frame %0d atom %0d f=(%0d,%0d,%0d)",
                         a, record[79], record[78:72], record[71:63],
                         signed_field(record[20:0]), signed_field(record[41:21]), signed_field(record[62:42]),
                         a == ATOMS - 1, frame_number[6:0], a,
                         signed_field(expected_force[frame][a][20:0]), signed_field(expected_force[frame][a][41:21]),
                         signed_field(expected_force[frame][a][62:42])));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d of %0d force records differ", mismatches, ATOMS));
    note($sformatf("drain %0d: %0d force records, %0d mismatches, cycles %0d to %0d",
                   frame_number, ATOMS, mismatches, drain_first_cycle, drain_last_cycle));

    // drain bit self-clears once the last record has left
    waited = 0;
    forever begin
      reg_read(REG_CTRL, data);
      if (!data[1])
        break;
      waited++;
      if (waited > POLL_LIMIT)
        fatal("CTRL.drain still 1 after the last force record");
    end
    if (force_log.size() != ATOMS)
      fail($sformatf("%0d force records in drain %0d, expected %0d", force_log.size(), frame_number, ATOMS));
    drain_expected = 1'b0;

    // at most the port register may take a record of the next frame
    if (next_frame_offered && accepted_at_drain_end - drain_accepted_at_write > 1)
      fail($sformatf("%0d records of the next frame accepted before the last force record left",
                     accepted_at_drain_end - drain_accepted_at_write));

    check_add(REG_ENERGY_FRAME, 32'hFFFF_FFFF, case_energy[frame], $sformatf("ENERGY_FRAME of frame %0d", frame_number));
    check_add(REG_FRAME, 32'h7F, 32'(frame_number + 1), "FRAME");
    check_run();
    atoms_expected += case_atoms[frame];
    overflow_expected = case_overflow[frame];
  endtask

  // Check the status and counters once nothing is in flight.
  task automatic check_quiet_state();
    logic [31:0] status;
    step = "quiet state";
    reg_read(REG_STATUS, status);
    if (!status[STATUS_IDLE] || status[STATUS_DRAINING] || status[STATUS_CLEARING] || !status[STATUS_ENABLE])
      fail($sformatf("STATUS 0x%08h, expected idle, not draining, not clearing, enabled", status));
    if (status[STATUS_OVERFLOW] !== overflow_expected)
      fail($sformatf("STATUS.overflow %0d, expected %0d", status[STATUS_OVERFLOW], overflow_expected));
    if (status[STATUS_ENERGY_OV])
      fail("STATUS energy overflow set in the base design");
    check_add(REG_ENERGY_RUN, 32'hFFFF_FFFF, 32'h0, "ENERGY_RUN after the drain");
    check_add(REG_NBR_COUNT, 32'hFFFF_FFFF, 32'(accepted_total - accepted_base), "NBR_COUNT");
    check_add(REG_ATOM_COUNT, 32'hFFFF_FFFF, 32'(atoms_expected), "ATOM_COUNT");
    check_run();
  endtask

  // Clear a set overflow flag, which is write-one-to-clear. The case files
  // give the flag as it stands after each frame without a clear, so this
  // runs once, at the end.
  task automatic clear_overflow();
    if (overflow_expected) begin
      step = "overflow clear";
      reg_write(REG_STATUS, 32'h1 << STATUS_OVERFLOW);
      check_reg(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h0, "STATUS.overflow after W1C");
      overflow_expected = 1'b0;
    end
  endtask

  // Send one frame and drain it right after its last record.
  task automatic run_frame(input int frame, input int frame_number);
    step = $sformatf("frame %0d", frame_number);
    note($sformatf("frame %0d: send %0d records", frame_number, frame_record_count[frame]));
    send_records(frame_first_record[frame], frame_first_record[frame] + frame_record_count[frame] - 1);
    note($sformatf("frame %0d: %0d records accepted in cycles %0d to %0d", frame_number, send_accepted,
                   send_first_cycle, send_last_cycle));
    start_drain(1'b1);
    finish_drain(frame, frame_number, 1'b0);
  endtask

  task automatic run_case_frames();
    for (int f = 0; f < case_frames; f++) begin
      run_frame(f, f);
      check_quiet_state();
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    for (int polls = 0; ; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_IDLE])
        break;
      if (polls > POLL_LIMIT)
        fatal({"engine never idle ", what});
    end
  endtask

  task automatic wait_force_records(input int count);
    int waited;
    waited = 0;
    while (force_log.size() < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > DRAIN_WAIT_LIMIT)
        fatal($sformatf("%0d of %0d force records after %0d cycles", force_log.size(), count, waited));
    end
  endtask

  // Poll ATOM_COUNT until the atoms sent so far have all been counted.
  task automatic wait_atoms(input int count);
    logic [31:0] data;
    for (int polls = 0; ; polls++) begin
      reg_read(REG_ATOM_COUNT, data);
      if (data == 32'(count))
        break;
      if (polls > POLL_LIMIT)
        fatal($sformatf("ATOM_COUNT stays at %0d, expected %0d", data, count));
    end
  endtask

  // Leave the engine running for longer than a sweep, and check that no
  // drain starts behind the one that has just ended.
  task automatic check_no_drain(input int frame_number);
    step = "after the drain";
    wait_core(2 * ATOMS);
    check_add(REG_CTRL, 32'h3, CTRL_ENABLE, "CTRL after the drain");
    check_add(REG_FRAME, 32'h7F, 32'(frame_number + 1), "FRAME after the drain");
    check_run();
  endtask

  // Load another case into the running engine, the way a host changes its
  // tables: disable, wait for idle, load, enable.
  task automatic switch_case(input string name);
    clear_overflow();
    step = {"switch to ", name};
    reg_write(REG_CTRL, 32'h0);
    wait_idle({"before loading case ", name});
    open_case(name);
    load_memories();
    check_memories("after load");
    set_cutoff();
    enable_engine();
  endtask

  // Frames of the energy case. ENERGY_RUN is read before each drain, once
  // every atom of the frame has been counted, so a frame of one atom shows
  // that atom's e_atom.
  task automatic run_energy_frames(input int first_number);
    int frame_number;
    for (int f = 0; f < case_frames; f++) begin
      frame_number = first_number + f;
      step = $sformatf("energy frame %0d", f);
      send_records(frame_first_record[f], frame_first_record[f] + frame_record_count[f] - 1);
      wait_atoms(atoms_expected + case_atoms[f]);
      check_reg(REG_ENERGY_RUN, 32'hFFFF_FFFF, case_energy[f], $sformatf("ENERGY_RUN before drain %0d", frame_number));
      start_drain(1'b1);
      finish_drain(f, frame_number, 1'b0);
      note($sformatf("energy frame %0d: E_frame %0d over %0d atoms", f, signed'(case_energy[f]), case_atoms[f]));
      check_quiet_state();
    end
  endtask

  function automatic real per_kcycle(input int count, input int first, input int last);
    return 1000.0 * count / (last - first + 1);
  endfunction

  // runs

  task automatic test_rate(input string figure);
    real rate;
    real frame_rate;
    int stalls;
    if (case_frames != 1)
      fatal($sformatf("case %s has %0d frames, expected 1", case_name, case_frames));
    stalls = nbr_stall_cycles;
    run_frame(0, 0);
    note($sformatf("%0d records in %0d atoms, nbr_ready low in %0d cycles while a record was offered",
                   send_accepted, case_atoms[0], nbr_stall_cycles - stalls));
    step = "rate";
    rate = per_kcycle(send_accepted, send_first_cycle, send_last_cycle);
    frame_rate = per_kcycle(send_accepted, send_first_cycle, drain_last_cycle);
    $display("FIGURE %s %0.1f", figure, rate);
    if (figure == "neighbors_per_kcycle") begin
      $display("FIGURE frame_neighbors_per_kcycle %0.1f", frame_rate);
      $display("FIGURE workload_start_ns %0.1f", $realtime - (core_cycle - send_first_cycle) * core_period_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime - (core_cycle - drain_last_cycle) * core_period_ns);
    end
    if (rate < RATE_TARGET)
      fail($sformatf("%s %0.1f is below %0d", figure, rate, RATE_TARGET));
    check_quiet_state();
  endtask

  // Frame 0 is drained mid-atom, frame 1 right after its last record with
  // frame 2 offered as soon as the drain write completes.
  task automatic test_multiframe();
    int first;
    int last;
    int split;
    logic [31:0] data;
    if (case_frames != 3)
      fatal($sformatf("case multiframe has %0d frames, expected 3", case_frames));

    step = "frame 0";
    first = frame_first_record[0];
    last = first + frame_record_count[0] - 1;
    split = atom_start(last, 0);
    if (split == last)
      fatal("frame 0 ends with a one-record atom, so it cannot be drained mid-atom");
    split = split + (last - split) / 2;
    send_records(first, split);
    note($sformatf("frame 0: drain written with records %0d to %0d of the last atom still to come", split + 1, last));
    start_drain(1'b1);

    // Write the drain bit again while the drain waits for the open atom, and
    // once more and then 0 while its sweep runs. None of them may start or
    // stop a drain.
    step = "drain written during a drain";
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DRAIN);
    send_records(split + 1, last);
    wait_force_records(1);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DRAIN);
    reg_write(REG_CTRL, CTRL_ENABLE);
    reg_read(REG_CTRL, data);
    if (!data[1] && force_log.size() < ATOMS)
      fail("CTRL.drain reads 0 after a write of 0 while the sweep runs");
    finish_drain(0, 0, 1'b0);
    check_no_drain(0);
    check_quiet_state();

    step = "frame 1 and 2";
    first = frame_first_record[2];
    last = first + frame_record_count[2] - 1;
    send_records(frame_first_record[1], frame_first_record[1] + frame_record_count[1] - 1);
    start_drain(1'b0);
    note("frame 2 offered behind the drain of frame 1");
    fork
      finish_drain(1, 1, 1'b1);
      send_records(first, last);
    join
    start_drain(1'b1);
    finish_drain(2, 2, 1'b0);
    check_quiet_state();
  endtask

  // Frame 0 is drained by a write that also clears CTRL.enable, right after
  // its last record, so that its atoms are still in flight. Frame 1 is
  // offered from then on, and nothing may be accepted until the engine is
  // enabled again.
  task automatic test_disabled_drain();
    int accepted_at_write;
    logic [31:0] data;
    if (case_frames != 2)
      fatal($sformatf("case %s has %0d frames, expected 2", case_name, case_frames));

    step = "frame 0";
    send_records(frame_first_record[0], frame_first_record[0] + frame_record_count[0] - 1);
    step = "drain with the engine disabled";
    start_drain(1'b0, CTRL_DRAIN);
    accepted_at_write = accepted_total;
    fork
      send_records(frame_first_record[1], frame_first_record[1] + frame_record_count[1] - 1);
      begin
        reg_read(REG_CTRL, data);
        if (data[0])
          fail("CTRL.enable reads 1 after the drain write cleared it");
        if (!data[1] && force_log.size() < ATOMS)
          fail("CTRL.drain reads 0 before the drain has finished");
        finish_drain(0, 0, 1'b1);
        step = "disabled after the drain";
        reg_read(REG_STATUS, data);
        if (!data[STATUS_IDLE] || data[STATUS_DRAINING] || data[STATUS_ENABLE])
          fail($sformatf("STATUS 0x%08h, expected idle, not draining, disabled", data));
        check_add(REG_CTRL, 32'h33, 32'h0, "CTRL after the drain");
        check_add(REG_ENERGY_RUN, 32'hFFFF_FFFF, 32'h0, "ENERGY_RUN after the drain");
        check_add(REG_ATOM_COUNT, 32'hFFFF_FFFF, 32'(atoms_expected), "ATOM_COUNT");
        check_run();
        if (accepted_total != accepted_at_write)
          fail($sformatf("%0d records accepted while the engine was disabled", accepted_total - accepted_at_write));
        note("frame 1 waited for the enable");
        enable_engine();
      end
    join
    step = "frame 1";
    start_drain(1'b1);
    finish_drain(1, 1, 1'b0);
    check_quiet_state();
  endtask

  // The edge case, then the energy case on the same engine.
  task automatic test_edge_and_energy();
    int frames_done;
    run_case_frames();
    frames_done = case_frames;
    switch_case("energy");
    run_energy_frames(frames_done);
  endtask

  // Core reset alone in mid-traffic, then the same frame again without reloading.
  task automatic test_reset_core();
    int first;
    int last;
    int reset_index;
    int cycles;
    int enable_cycle;
    logic [31:0] data;
    bit inflight_done;
    logic inflight_error;

    first = frame_first_record[0];
    last = first + frame_record_count[0] - 1;
    reset_index = first + frame_record_count[0] / 3;
    if (records[reset_index][63])
      reset_index++;
    if (reset_index >= last)
      fatal($sformatf("case %s too short for a reset in mid-traffic", case_name));

    step = "traffic before core reset";
    driver_stop = 1'b0;
    inflight_done = 1'b0;
    fork
      send_records(first, last);
      begin
        while (accepted_total - accepted_base <= reset_index - first)
          @(posedge core_clk);
        note($sformatf("core reset with %0d records accepted, an AHB read in flight",
                       accepted_total - accepted_base));

        // assert the reset once the read's address phase is taken
        fork
          begin
            ahb_single(1'b0, REG_NBR_COUNT, 32'h0, HSIZE_WORD, data, inflight_error);
            inflight_done = 1'b1;
          end
          begin
            int count;
            count = ahb_address_count;
            wait (ahb_address_count != count);
            @(posedge core_clk);
            #(DRIVE_SKEW_NS);
            core_rst_n = 1'b0;
            driver_stop = 1'b1;
          end
        join
      end
    join
    driver_stop = 1'b0;
    if (!inflight_done)
      fail("AHB read in flight at the core reset did not complete");
    else if (!inflight_error)
      fail("AHB read in flight at the core reset got OKAY, expected ERROR");

    // offer the first record through reset and sweep
    step = "core reset";
    core_checks_on = 1'b0;
    drain_expected = 1'b0;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    nbr_valid = 1'b1;
    nbr_data = records[first];
    wait_core(4);
    ports_quiet = 1'b1;
    expect_error(1'b0, REG_STATUS, 32'h0, HSIZE_WORD, "core in reset");
    expect_error(1'b1, TABLE_BASE, 32'h1234_5678, HSIZE_WORD, "core in reset");
    wait_core(24);

    // first cycle after release
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b1;
    accepted_base = accepted_total;
    cycles = core_cycle;
    expect_error(1'b0, REG_STATUS, 32'h0, HSIZE_WORD, "first access after the core reset");
    expect_error(1'b1, REG_CTRL, CTRL_ENABLE, HSIZE_WORD, "core clearing");
    step = "core sweep";
    wait_clearing_done(cycles);
    note($sformatf("core answers %0d core cycles after its reset release", cycles));
    if (cycles < SWEEP_CYCLES)
      fail($sformatf("core answered %0d cycles after its reset release, before a %0d-cycle sweep could end",
                     cycles, SWEEP_CYCLES));
    core_checks_on = 1'b1;
    check_reset_values();
    atoms_expected = 0;
    overflow_expected = 1'b0;

    // tables and weights survive, CUTOFF does not
    check_memories("after core reset");
    set_cutoff();

    // the held record goes in once the engine is enabled
    step = "enable after core reset";
    ports_quiet = 1'b0;
    fork
      send_records(first, last);
      begin
        reg_write(REG_CTRL, CTRL_ENABLE);
        enable_cycle = ahb_done_cycle;
      end
    join
    if (send_first_cycle > enable_cycle + 4)
      fail($sformatf("held record accepted %0d cycles after the enable write completed",
                     send_first_cycle - enable_cycle));
    note($sformatf("held record accepted %0d cycles from the enable write's completion",
                   send_first_cycle - enable_cycle));
    start_drain(1'b1);
    finish_drain(0, 0, 1'b0);
    check_quiet_state();

    test_reset_hold();
    test_reset_race();
  endtask

  // Accesses during a long core reset. The fabric side must answer each one
  // with ERROR by itself, sooner than a read that crosses into the core.
  task automatic test_reset_hold();
    int cycles;
    int worst;
    int round_trip;
    logic [31:0] status;
    step = "long core reset";
    reg_read(REG_STATUS, status);
    round_trip = fab_edges - ahb_first_address_edge;
    core_checks_on = 1'b0;
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    wait_core(8);
    ports_quiet = 1'b1;
    worst = 0;
    for (int round = 0; round < RESET_HOLD_ROUNDS; round++) begin
      logic [31:0] data;
      logic error;
      logic write;
      logic [15:0] addr;
      write = round[0];
      case (round % 4)
        0: addr = REG_STATUS;
        1: addr = REG_CTRL;
        2: addr = TABLE_BASE + 16'(8 * round);
        default: addr = WEIGHT_BASE + 16'(8 * round + 4);
      endcase
      ahb_single(write, addr, 32'hA5A5_0000 | 32'(round), HSIZE_WORD, data, error);
      cycles = fab_edges - ahb_first_address_edge;
      if (cycles > worst)
        worst = cycles;
      if (!error)
        fail($sformatf("%s of 0x%04h got OKAY during a core reset", write ? "write" : "read", addr));
      else if (cycles >= round_trip)
        fail($sformatf("%s of 0x%04h during a core reset took %0d fab_clk cycles, a read of the core %0d",
                       write ? "write" : "read", addr, cycles, round_trip));
      repeat (RESET_HOLD_GAP) @(posedge fab_clk);
    end
    note($sformatf("%0d accesses during a core reset of %0d fab_clk cycles, slowest ERROR after %0d cycles, read of the core %0d",
                   RESET_HOLD_ROUNDS, RESET_HOLD_ROUNDS * (RESET_HOLD_GAP + worst), worst, round_trip));
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b1;
    accepted_base = accepted_total;
    wait_clearing_done(cycles);
    ports_quiet = 1'b0;
    core_checks_on = 1'b1;
    check_reset_values();
    atoms_expected = 0;
    overflow_expected = 1'b0;
  endtask

  // Core reset at every core cycle of a register read, from its address
  // phase to past its answer (about 20 cycles).
  task automatic test_reset_race();
    int errors;
    int latest_okay;
    int cycles;
    errors = 0;
    latest_okay = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      logic [31:0] data;
      logic error;
      int fall_edge;
      int done_edge;
      step = $sformatf("core reset %0d cycles into a read", offset);
      core_checks_on = 1'b0;
      fork
        begin
          ahb_single(1'b0, REG_CUTOFF, 32'h0, HSIZE_WORD, data, error);
          done_edge = fab_edges;
        end
        begin
          int count;
          count = ahb_address_count;
          wait (ahb_address_count != count);
          repeat (offset) @(posedge core_clk);
          #(DRIVE_SKEW_NS);
          core_rst_n = 1'b0;
          fall_edge = fab_edges;
        end
      join

      // judge only answers that came after the reset
      if (done_edge > fall_edge) begin
        errors += int'(error);
        if (!error && done_edge - fall_edge > latest_okay)
          latest_okay = done_edge - fall_edge;
        if (!error && done_edge - fall_edge > RESET_SEEN_EDGES)
          fail($sformatf("read answered OKAY %0d fab_clk edges after core_rst_n fell, limit %0d",
                         done_edge - fall_edge, RESET_SEEN_EDGES));
      end
      wait_core(6);
      @(posedge core_clk);
      #(DRIVE_SKEW_NS);
      core_rst_n = 1'b1;
      wait_clearing_done(cycles);
    end
    core_checks_on = 1'b1;
    check_reset_values();
    note($sformatf("%0d reads cut by a core reset, %0d ERROR, latest OKAY %0d fab_clk edges after the fall",
                   RACE_OFFSETS, errors, latest_okay));
  endtask

  // Fabric reset alone in mid-traffic. Records keep flowing and the frame's
  // forces must still be exact.
  task automatic test_reset_fab();
    int first;
    int last;
    int accepted_at_reset;
    logic [31:0] data;
    logic error;

    first = frame_first_record[0];
    last = first + frame_record_count[0] - 1;

    step = "traffic around fabric reset";
    fork
      send_records(first, last);
      begin
        while (accepted_total - accepted_base < frame_record_count[0] / 3)
          @(posedge core_clk);
        note("fabric reset with an AHB read in flight");
        fork
          ahb_single(1'b0, REG_NBR_COUNT, 32'h0, HSIZE_WORD, data, error);
          begin
            repeat (2) @(posedge fab_clk);
            #(DRIVE_SKEW_NS);
            fab_rst_n = 1'b0;
            ahb_checks_on = 1'b0;
          end
        join
        accepted_at_reset = accepted_total;
        repeat (8) @(posedge fab_clk);
        if (accepted_total == accepted_at_reset)
          fail("no record accepted while the fabric domain was in reset");

        // access in the first cycle after the reset ends
        ahb_release_fab_reset = 1'b1;
        ahb_single(1'b1, REG_CTRL, CTRL_ENABLE | 32'h20, HSIZE_WORD, data, error);
        ahb_release_fab_reset = 1'b0;
        ahb_checks_on = 1'b1;
        if (error)
          fail("write of CTRL in the first cycle after the fabric reset got ERROR");
        check_reg(REG_CTRL, 32'h33, CTRL_ENABLE | 32'h20, "CTRL written in the first cycle after the fabric reset");
        reg_write(REG_CTRL, CTRL_ENABLE);
      end
    join
    note($sformatf("frame 0: %0d records accepted", send_accepted));
    start_drain(1'b1);
    finish_drain(0, 0, 1'b0);
    check_quiet_state();
  endtask

  // A table word that no lookup of the case reaches, in the highest such
  // segment
  function automatic int spare_table_word(input int channel);
    for (int n = TABLE_WORDS - 8 + channel; n >= 0; n -= 8) begin
      bit loaded;
      loaded = 1'b0;
      foreach (loaded_tables[k])
        loaded |= loaded_tables[k] == n;
      if (!loaded)
        return n;
    end
    fatal("no table word left outside the case");
    return 0;
  endfunction

  // Write the high halves of a table word and a weight word alone, and
  // expect the staged values as their low halves, in every partition.
  task automatic check_high_half_alone(input int table_index, input logic [31:0] table_staged,
                                       input int weight_index, input logic [31:0] weight_staged);
    logic [31:0] high;
    high = 32'hC0DE_0000 | 32'(table_index);
    reg_write(TABLE_BASE + 16'(8 * table_index + 4), high);
    reg_write(WEIGHT_BASE + 16'(8 * weight_index + 4), ~high);
    for (int sel = 0; sel < 4; sel++) begin
      reg_write(REG_CTRL, 32'(sel) << 4);
      check_add(TABLE_BASE + 16'(8 * table_index), 32'hFFFF_FFFF, table_staged,
                $sformatf("partition %0d table word %0d low half", sel, table_index));
      check_add(TABLE_BASE + 16'(8 * table_index + 4), 32'hFFFF_FFFF, high,
                $sformatf("partition %0d table word %0d high half", sel, table_index));
      check_run();
    end
    reg_write(REG_CTRL, 32'h0);
    check_add(WEIGHT_BASE + 16'(8 * weight_index), 32'hFFFF_FFFF, weight_staged,
              $sformatf("weight word %0d low half", weight_index));
    check_add(WEIGHT_BASE + 16'(8 * weight_index + 4), 32'hFFFF_FFFF, ~high,
              $sformatf("weight word %0d high half", weight_index));
    check_run();
  endtask

  // Table, weight and CUTOFF accesses while enabled or busy.
  task automatic test_busy_access();
    int first;
    int last;
    int split;
    int table_index;
    int weight_index;
    logic [31:0] status;

    first = frame_first_record[0];
    last = first + frame_record_count[0] - 1;
    table_index = loaded_tables[loaded_tables.size() / 2];
    weight_index = 3;

    step = "enabled and idle";
    refuse_add(1'b1, TABLE_BASE + 16'(8 * table_index), ~table_words[table_index][31:0], HSIZE_WORD, "enabled");
    refuse_add(1'b1, TABLE_BASE + 16'(8 * table_index + 4), ~table_words[table_index][63:32], HSIZE_WORD, "enabled");
    refuse_add(1'b0, TABLE_BASE + 16'(8 * table_index), 32'h0, HSIZE_WORD, "enabled");
    refuse_add(1'b1, WEIGHT_BASE + 16'(8 * weight_index + 4), 32'h0BAD_CAFE, HSIZE_WORD, "enabled");
    refuse_add(1'b0, WEIGHT_BASE + 16'(8 * weight_index), 32'h0, HSIZE_WORD, "enabled");
    refuse_add(1'b1, REG_CUTOFF, 32'h0000_1000, HSIZE_WORD, "enabled");
    refuse_run();
    check_reg(REG_CUTOFF, 32'h00FF_FFFF, {8'h0, case_rc2}, "CUTOFF read while enabled");

    // illegal sizes and alignment
    step = "illegal hsize";
    refuse_add(1'b1, REG_CTRL, 32'h0, HSIZE_BYTE, "byte write");
    refuse_add(1'b1, REG_CTRL, 32'h0, HSIZE_HALF, "halfword write");
    refuse_add(1'b0, REG_STATUS, 32'h0, HSIZE_BYTE, "byte read");
    refuse_add(1'b0, REG_FRAME, 32'h0, 3'b011, "doubleword read");
    refuse_add(1'b1, REG_CTRL + 16'h2, 32'h0, HSIZE_WORD, "misaligned write");
    refuse_add(1'b1, REG_CUTOFF + 16'h1, 32'h0, HSIZE_HALF, "misaligned halfword write");
    refuse_run();
    check_reg(REG_CTRL, 32'h33, CTRL_ENABLE, "CTRL after refused writes");
    reg_write(REG_UNMAPPED, 32'hFFFF_FFFF);
    check_reg(REG_UNMAPPED, 32'hFFFF_FFFF, 32'h0, "unmapped address after a write");

    // Stop after the longest atom of the second half so that the engine
    // stays busy through the accesses below.
    step = "enabled and busy";
    split = last;
    for (int n = first + frame_record_count[0] / 2; n <= last; n++)
      if (records[n][63] && n - atom_start(n, 0) > split - atom_start(split, 0))
        split = n;
    send_records(first, split);
    refuse_add(1'b1, TABLE_BASE + 16'(8 * table_index), ~table_words[table_index][31:0], HSIZE_WORD, "busy");
    refuse_add(1'b0, WEIGHT_BASE + 16'(8 * weight_index + 4), 32'h0, HSIZE_WORD, "busy");
    refuse_add(1'b1, REG_CUTOFF, 32'h0000_1000, HSIZE_WORD, "busy");
    refuse_run();

    // the STATUS read behind the list shows that the engine was busy throughout
    step = "disabled and busy";
    reg_write(REG_CTRL, 32'h0);
    refuse_add(1'b1, TABLE_BASE + 16'(8 * table_index), ~table_words[table_index][31:0], HSIZE_WORD, "disabled and busy");
    refuse_add(1'b1, TABLE_BASE + 16'(8 * table_index + 4), ~table_words[table_index][63:32], HSIZE_WORD, "disabled and busy");
    refuse_add(1'b0, TABLE_BASE + 16'(8 * table_index), 32'h0, HSIZE_WORD, "disabled and busy");
    refuse_add(1'b1, WEIGHT_BASE + 16'(8 * weight_index), 32'h0BAD_CAFE, HSIZE_WORD, "disabled and busy");
    refuse_add(1'b1, WEIGHT_BASE + 16'(8 * weight_index + 4), 32'h0BAD_CAFE, HSIZE_WORD, "disabled and busy");
    refuse_add(1'b0, WEIGHT_BASE + 16'(8 * weight_index + 4), 32'h0, HSIZE_WORD, "disabled and busy");
    refuse_add(1'b1, REG_CUTOFF, 32'h0000_1000, HSIZE_WORD, "disabled and busy");
    refuse_run();
    reg_read(REG_STATUS, status);
    if (status[STATUS_IDLE])
      fail("engine idle before the busy accesses ended, so they did not test the busy case");

    // just after idle every access succeeds and the refused writes left nothing
    step = "disabled and idle";
    for (int polls = 0; ; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_IDLE])
        break;
      if (polls > POLL_LIMIT)
        fatal("engine never idle after disable");
    end
    check_memories("after refused writes");
    check_reg(REG_CUTOFF, 32'h00FF_FFFF, {8'h0, case_rc2}, "CUTOFF after refused writes");

    // The low halves staged last are still those of the load, because every
    // write since then got ERROR.
    step = "high half alone";
    check_high_half_alone(spare_table_word(3), table_words[loaded_tables[loaded_tables.size() - 1]][31:0],
                          121, weight_words[WEIGHT_WORDS_USED - 1][31:0]);

    step = "disabled and idle";
    reg_write(TABLE_BASE + 16'(8 * table_index), ~table_words[table_index][31:0]);
    reg_write(TABLE_BASE + 16'(8 * table_index + 4), ~table_words[table_index][63:32]);
    for (int sel = 0; sel < 4; sel++) begin
      reg_write(REG_CTRL, 32'(sel) << 4);
      check_reg(TABLE_BASE + 16'(8 * table_index), 32'hFFFF_FFFF, ~table_words[table_index][31:0], "table low half");
      check_reg(TABLE_BASE + 16'(8 * table_index + 4), 32'hFFFF_FFFF, ~table_words[table_index][63:32], "table high half");
    end
    reg_write(REG_CTRL, 32'h0);
    reg_write(TABLE_BASE + 16'(8 * table_index), table_words[table_index][31:0]);
    reg_write(TABLE_BASE + 16'(8 * table_index + 4), table_words[table_index][63:32]);
    reg_write(WEIGHT_BASE + 16'(8 * 120), 32'h1357_9BDF);
    reg_write(WEIGHT_BASE + 16'(8 * 120 + 4), 32'h0246_8ACE);
    check_reg(WEIGHT_BASE + 16'(8 * 120), 32'hFFFF_FFFF, 32'h1357_9BDF, "weight word 120 low half");
    check_reg(WEIGHT_BASE + 16'(8 * 120 + 4), 32'hFFFF_FFFF, 32'h0246_8ACE, "weight word 120 high half");
    reg_write(REG_CUTOFF, 32'h0000_1000);
    check_reg(REG_CUTOFF, 32'h00FF_FFFF, 32'h0000_1000, "CUTOFF written while idle");
    set_cutoff();
    check_memories("after idle writes");

    // the rest of the frame runs on unchanged tables
    step = "rest of frame";
    enable_engine();
    send_records(split + 1, last);
    start_drain(1'b1);
    finish_drain(0, 0, 1'b0);
    check_quiet_state();

    // the staging registers hold 0 after a reset
    reset_engine();
    step = "high half alone after reset";
    check_high_half_alone(spare_table_word(6), 32'h0, 122, 32'h0);
  endtask

  // Single-record atoms through an empty engine: latency, drains that land
  // while the record is between the dispatcher and its partition, and a
  // stream of them across the drain bit.
  task automatic test_latency();
    int first;
    int last;
    int start;
    int enable_delay;
    int offset;
    int accept_cycle;
    int latency;
    int worst;
    int margin;
    int frame_number;
    logic [31:0] status;

    first = frame_first_record[0];
    last = first + frame_record_count[0] - 1;
    start = atom_start(last, 0);
    if (start != last)
      fatal("case single does not end with a one-record atom");
    worst = 0;
    frame_number = 0;

    for (int round = 0; round < 5; round++) begin
      step = $sformatf("single round %0d", round);
      margin = 3 + round;
      if (round > 0 && enable_delay - 1 - margin < 1) begin
        if (round == 1)
          fatal($sformatf("CTRL write delay of %0d cycles is too short to place the drain behind the record",
                          enable_delay));
        note($sformatf("no round with a %0d-cycle margin: the CTRL write takes only %0d cycles", margin, enable_delay));
        break;
      end
      if (start > first)
        send_records(first, start - 1);

      // wait for an empty engine
      for (int polls = 0; ; polls++) begin
        reg_read(REG_STATUS, status);
        if (status[STATUS_IDLE])
          break;
        if (polls > POLL_LIMIT)
          fatal("engine never idle before the single record");
      end

      if (round == 0) begin
        // Time the enable write against the held record to learn how long
        // a CTRL write takes from its address phase to the core.
        reg_write(REG_CTRL, 32'h0);
        fork
          send_records(last, last);
          reg_write(REG_CTRL, CTRL_ENABLE);
        join
        accept_cycle = send_first_cycle;
        enable_delay = accept_cycle - ahb_first_address_cycle;
        note($sformatf("enable write took effect %0d core cycles after its address phase", enable_delay));
        start_drain(1'b1);
      end else begin
        // Offer the record so that it is accepted a few cycles before the
        // drain bit lands, while it is still on its way to the partition. The
        // enable write of round 0 gives the bridge delay to within one cycle
        // of phase, plus the one or two cycles that nbr_ready takes to follow
        // the enable bit.
        offset = enable_delay - 1 - margin;
        drain_expected = 1'b1;
        force_log.delete();
        force_log_cycle.delete();
        fork
          begin
            reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DRAIN);
            drain_accepted_at_write = accepted_total;
          end
          begin
            int count;
            count = ahb_address_count;
            while (ahb_address_count == count)
              @(posedge core_clk);
            repeat (offset - 1) @(posedge core_clk);
            send_records(last, last);
          end
        join
        accept_cycle = send_first_cycle;
        note($sformatf("record accepted %0d cycles after the drain write's address phase, %0d before the drain bit is due",
                       accept_cycle - ahb_first_address_cycle, margin));
      end
      finish_drain(0, frame_number, 1'b0);
      frame_number++;
      latency = drain_first_cycle - accept_cycle;
      if (latency > worst)
        worst = latency;
      note($sformatf("single record to first force record: %0d cycles (bound %0d)", latency, SINGLE_RECORD_BOUND));
      if (latency > SINGLE_RECORD_BOUND)
        fail($sformatf("single record took %0d cycles to its first force record, bound %0d",
                       latency, SINGLE_RECORD_BOUND));
      check_quiet_state();
    end
    $display("FIGURE single_record_cycles %0d", worst);
    test_drain_stream(last, enable_delay, frame_number);
  endtask

  // Expect `count` copies of a frame's atoms in frame slot `slot`. The sums
  // wrap as they do in the engine.
  function automatic void scale_frame(input int frame, input int count, input int slot);
    for (int a = 0; a < ATOMS; a++)
      for (int m = 0; m < 3; m++)
        expected_force[slot][a][21 * m +: 21] = 21'(expected_force[frame][a][21 * m +: 21] * 21'(count));
    case_energy[slot] = case_energy[frame] * 32'(count);
    case_atoms[slot] = case_atoms[frame] * count;
    case_overflow[slot] = 1'b0;
  endfunction

  // Offer copies of the one-record atom back to back from the address phase
  // of a drain write, so that one is accepted in the very cycle the drain
  // bit is set. Records accepted up to the cycle after that belong to the old
  // frame. The next one opens an atom of the new frame and is held, and the
  // sweep must run with it waiting. The held record is accepted two cycles
  // after the bit is set, so its cycle must agree to within one with the
  // enable write's delay from round 0.
  task automatic test_drain_stream(input int record, input int enable_delay, input int frame_number);
    int first;
    int held;
    int address_cycle;
    int bit_cycle;

    step = "record stream across the drain bit";
    first = records.size();
    repeat (STREAM_RECORDS)
      records.push_back(records[record]);
    accept_log.delete();
    accept_logging = 1'b1;
    drain_expected = 1'b1;
    force_log.delete();
    force_log_cycle.delete();
    held = -1;
    fork
      begin
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DRAIN);
        drain_accepted_at_write = accepted_total;
      end
      begin
        int count;
        count = ahb_address_count;
        while (ahb_address_count == count)
          @(posedge core_clk);
        address_cycle = ahb_first_address_cycle;
        send_records(first, first + STREAM_RECORDS - 1);
      end
      begin
        // find the held record, the first one followed by a long stall
        int waited;
        waited = 0;
        while (accept_log.size() == 0 || core_cycle - accept_log[$] <= STREAM_STALL) begin
          @(posedge core_clk);
          waited++;
          if (waited > DRAIN_WAIT_LIMIT)
            fatal("record stream never stalled behind the drain bit");
        end
        held = accept_log.size() - 1;
        bit_cycle = accept_log[held] - 2;
        note($sformatf("stream: %0d records in the old frame, held record accepted %0d cycles after the drain write's address phase",
                       held, accept_log[held] - address_cycle));
        if (held < 2 || held >= STREAM_RECORDS - 1)
          fatal($sformatf("stream of %0d records does not straddle the drain bit (%0d accepted before the stall)",
                          STREAM_RECORDS, held + 1));
        if (accept_log[held - 1] != bit_cycle + 1 || accept_log[held - 2] != bit_cycle)
          fail($sformatf("no record accepted in the cycle the drain bit was set and the next (accepted at %0d and %0d, bit at %0d)",
                         accept_log[held - 2], accept_log[held - 1], bit_cycle));
        if (accept_log[held] - address_cycle > enable_delay + 1 || accept_log[held] - address_cycle < enable_delay - 1)
          fail($sformatf("held record accepted %0d cycles after the drain write's address phase, the enable write took %0d",
                         accept_log[held] - address_cycle, enable_delay));
        scale_frame(0, held, 1);
        scale_frame(0, STREAM_RECORDS - held, 2);
        finish_drain(1, frame_number, 1'b1);
        if (accept_log.size() > held + 1 && accept_log[held + 1] <= drain_last_cycle)
          fail($sformatf("record %0d of the stream accepted in cycle %0d, before the drain ended in cycle %0d",
                         held + 1, accept_log[held + 1], drain_last_cycle));
      end
    join
    accept_logging = 1'b0;
    note($sformatf("stream: %0d records in the new frame", STREAM_RECORDS - held));
    start_drain(1'b1);
    finish_drain(2, frame_number + 1, 1'b0);
    check_quiet_state();
  endtask

  // CTRL writes while the sweep of frame 0 runs: the drain bit with enable
  // 0 and table select 1, then enable 1 and table select 2 without it.
  // Frame 1 is offered from the first write on and waits for the second.
  localparam int DISABLED_OFFER_CYCLES = 64;

  task automatic test_ctrl_drain();
    int accepted_at_write;
    logic [31:0] data;
    if (case_frames != 2)
      fatal($sformatf("case %s has %0d frames, expected 2", case_name, case_frames));

    step = "frame 0";
    send_records(frame_first_record[0], frame_first_record[0] + frame_record_count[0] - 1);
    start_drain(1'b1);
    wait_force_records(1);

    step = "CTRL written with the drain bit during the sweep";
    reg_write(REG_CTRL, CTRL_DRAIN | 32'h10);
    accepted_at_write = accepted_total;
    note($sformatf("CTRL written with drain 1, enable 0, table select 1 after %0d force records", force_log.size()));
    fork
      send_records(frame_first_record[1], frame_first_record[1] + frame_record_count[1] - 1);
      begin
        reg_read(REG_CTRL, data);
        if (force_log.size() >= ATOMS)
          fatal("sweep ended before CTRL was read back");
        if ((data & 32'h33) !== 32'h12)
          fail($sformatf("CTRL reads 0x%08h during the sweep, expected drain 1, enable 0, table select 1", data));
        wait_core(DISABLED_OFFER_CYCLES);
        if (accepted_total != accepted_at_write)
          fail($sformatf("%0d records of frame 1 accepted with CTRL.enable at 0", accepted_total - accepted_at_write));

        step = "CTRL written without the drain bit during the sweep";
        reg_write(REG_CTRL, CTRL_ENABLE | 32'h20);
        reg_read(REG_CTRL, data);
        if (force_log.size() >= ATOMS)
          fatal("sweep ended before the second CTRL write was read back");
        if ((data & 32'h33) !== 32'h23)
          fail($sformatf("CTRL reads 0x%08h during the sweep, expected drain 1, enable 1, table select 2", data));
        note($sformatf("CTRL written with drain 0, enable 1, table select 2 after %0d force records", force_log.size()));
        finish_drain(0, 0, 1'b1);
        check_reg(REG_CTRL, 32'h33, CTRL_ENABLE | 32'h20, "CTRL after the drain");
      end
    join
    note($sformatf("frame 1: %0d records accepted with the settings of the second write", send_accepted));

    step = "frame 1";
    start_drain(1'b1, CTRL_ENABLE | CTRL_DRAIN | 32'h20);
    finish_drain(1, 1, 1'b0);
    check_no_drain(1);
    check_quiet_state();
  endtask

  // The drain is written with CTRL.enable at 0 while the last atom of frame
  // 0 is half sent. The rest of that atom must wait for the enable, and no
  // sweep may start before it has closed, however long the engine waits.
  localparam int OPEN_HOLD_CYCLES = 2000;
  localparam int OPEN_HOLD_POLLS = 4;

  task automatic test_drain_open();
    int first;
    int last;
    int split;
    int accepted_at_write;
    logic [31:0] data;
    if (case_frames != 2)
      fatal($sformatf("case %s has %0d frames, expected 2", case_name, case_frames));

    step = "frame 0";
    first = frame_first_record[0];
    last = first + frame_record_count[0] - 1;
    split = atom_start(last, 0);
    if (split == last)
      fatal("frame 0 ends with a one-record atom, so no atom can be left open");
    split = split + (last - split) / 2;
    send_records(first, split);

    step = "drain with an open atom and the engine disabled";
    start_drain(1'b1, CTRL_DRAIN);
    accepted_at_write = accepted_total;
    note($sformatf("drain written with CTRL.enable 0, records %0d to %0d of atom %0d still to come",
                   split + 1 - first, last - first, records[last][62:54]));
    fork
      send_records(split + 1, last);
      begin
        // every closed atom is counted first, so that only the open one holds the drain
        for (int polls = 0; ; polls++) begin
          reg_read(REG_ATOM_COUNT, data);
          if (data >= 32'(atoms_expected + case_atoms[0] - 1))
            break;
          if (polls > POLL_LIMIT)
            fatal($sformatf("ATOM_COUNT stays at %0d, expected %0d", data, atoms_expected + case_atoms[0] - 1));
        end
        for (int poll = 0; poll < OPEN_HOLD_POLLS; poll++) begin
          wait_core(OPEN_HOLD_CYCLES / OPEN_HOLD_POLLS);
          check_add(REG_CTRL, 32'h3, CTRL_DRAIN, "CTRL while the open atom waits");
          check_add(REG_STATUS, (32'h1 << STATUS_DRAINING) | (32'h1 << STATUS_ENABLE), 32'h0,
                    "STATUS.draining and STATUS.enable while the open atom waits");
          check_run();
        end
        if (force_log.size() != 0)
          fail($sformatf("%0d force records before the engine was enabled again", force_log.size()));
        if (accepted_total != accepted_at_write)
          fail($sformatf("%0d records accepted with CTRL.enable at 0", accepted_total - accepted_at_write));
        note($sformatf("%0d cycles after the other atoms: CTRL.drain 1, no sweep, %0d records offered and not taken",
                       OPEN_HOLD_CYCLES, last - split - (accepted_total - accepted_at_write)));
        enable_engine();
      end
    join
    note("rest of the open atom accepted after the enable");
    finish_drain(0, 0, 1'b0);
    check_quiet_state();
    run_frame(1, 1);
    check_quiet_state();
  endtask

  // A one-record atom accepted at each edge from two before the one that sets
  // CTRL.drain to two after it. Each trial sends frame 0 of the case (three
  // one-record atoms), lets the engine idle, and offers the atom of frame 1
  // while the drain write goes through the bridge. With an idle engine and
  // every atom closed, nbr_ready is first sampled low at the third edge after
  // the one that sets the bit, wherever the record falls in that window, so
  // the bench finds the bit's edge at the port. The write's delay through the
  // bridge moves by a cycle with the phase of the two clocks, so each trial
  // is classified by the offset it measured.
  localparam int EDGE_READY_LOW = 3;
  localparam int EDGE_IDLE_CYCLES = 300;
  localparam int EDGE_FIRST_OFFSET = -2;
  localparam int EDGE_LAST_OFFSET = 2;
  localparam int EDGE_OLD_FRAME_LAST = 1;
  localparam int EDGE_TRIAL_LIMIT = 24;
  localparam int EDGE_FIRST_LEAD = 4;
  localparam int EDGE_EMPTY_SLOT = 3;
  localparam int EDGE_READY_WAIT = 64;

  function automatic string edge_name(input int offset);
    return $sformatf("B%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic drain_edge_trial(input int trial, input int lead, input int frame_number,
                                  output int offset, output int accept_delay, output int bit_delay);
    int  extra;
    int  address_cycle;
    int  bit_cycle;
    int  low_cycle;
    bit  old_frame;

    step = $sformatf("drain edge trial %0d", trial);
    send_records(frame_first_record[0], frame_first_record[0] + frame_record_count[0] - 1);
    wait_idle("after the three atoms");

    // Idle one cycle longer in each trial, so that the write meets the core
    // clock at a new phase
    wait_core(EDGE_IDLE_CYCLES + trial);

    // write the drain and offer the atom lead cycles after its address phase
    extra = frame_first_record[1];
    drain_expected = 1'b1;
    force_log.delete();
    force_log_cycle.delete();
    fork
      begin
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_DRAIN);
        drain_accepted_at_write = accepted_total;
      end
      begin
        int count;
        count = ahb_address_count;
        while (ahb_address_count == count)
          @(posedge core_clk);
        address_cycle = ahb_first_address_cycle;
        fork
          begin
            repeat (lead) @(posedge core_clk);
            send_records(extra, extra);
          end
          begin
            for (int waited = 0; ; waited++) begin
              @(posedge core_clk);
              if (nbr_ready !== 1'b1)
                break;
              if (waited > EDGE_READY_WAIT)
                fatal($sformatf("nbr_ready still high %0d cycles after the drain write's address phase", waited));
            end
            low_cycle = core_cycle;
          end
        join
      end
    join
    bit_cycle = low_cycle - EDGE_READY_LOW;
    offset = send_first_cycle - bit_cycle;
    accept_delay = send_first_cycle - address_cycle;
    bit_delay = bit_cycle - address_cycle;
    old_frame = offset <= EDGE_OLD_FRAME_LAST;
    note($sformatf("trial %0d: drain bit %0d cycles after the write's address phase, atom accepted %0d cycles after it, at %s, expected in drain %0d",
                   trial, bit_delay, accept_delay, edge_name(offset), old_frame ? frame_number : frame_number + 1));

    finish_drain(old_frame ? 2 : 0, frame_number, !old_frame);
    start_drain(1'b1);
    finish_drain(old_frame ? EDGE_EMPTY_SLOT : 1, frame_number + 1, 1'b0);
    check_quiet_state();
  endtask

  // Aim each trial at the first offset not yet reached
  task automatic test_drain_edge();
    int reached[EDGE_LAST_OFFSET - EDGE_FIRST_OFFSET + 1];
    int lead;
    int target;
    int offset;
    int accept_delay;
    int bit_delay;
    int offer_delay;
    int shortest_bit_delay;
    int longest_bit_delay;
    int trials;
    bit done;
    string summary;
    if (case_frames != 3 || case_atoms[0] != 3 || frame_record_count[0] != 3 || frame_record_count[1] != 1
        || case_atoms[2] != 4)
      fatal($sformatf("case %s is not three one-record atoms, one more, and all four", case_name));
    scale_frame(0, 0, EDGE_EMPTY_SLOT);
    foreach (reached[k])
      reached[k] = 0;

    lead = EDGE_FIRST_LEAD;
    offer_delay = EDGE_FIRST_LEAD + EDGE_LAST_OFFSET;
    done = 1'b0;
    for (trials = 0; trials < EDGE_TRIAL_LIMIT && !done; trials++) begin
      drain_edge_trial(trials, lead, 2 * trials, offset, accept_delay, bit_delay);
      if (offset >= EDGE_FIRST_OFFSET && offset <= EDGE_LAST_OFFSET)
        reached[offset - EDGE_FIRST_OFFSET]++;
      else
        note($sformatf("trial %0d: %s lies outside the window", trials, edge_name(offset)));

      // aim the next trial
      done = 1'b1;
      target = EDGE_FIRST_OFFSET;
      foreach (reached[k])
        if (reached[k] == 0 && done) begin
          done = 1'b0;
          target = EDGE_FIRST_OFFSET + k;
        end
      // A record offered while nbr_ready is low waits a cycle, so the
      // shortest delay seen is that of the driver alone. The bit's delay
      // takes one of two values, so the ends of the window are aimed with
      // the value that keeps the trial inside it, and the middle with the
      // last value.
      if (accept_delay - lead < offer_delay)
        offer_delay = accept_delay - lead;
      if (trials == 0 || bit_delay < shortest_bit_delay)
        shortest_bit_delay = bit_delay;
      if (trials == 0 || bit_delay > longest_bit_delay)
        longest_bit_delay = bit_delay;
      if (target == EDGE_FIRST_OFFSET)
        lead = target + longest_bit_delay - offer_delay;
      else if (target == EDGE_LAST_OFFSET)
        lead = target + shortest_bit_delay - offer_delay;
      else
        lead = target + bit_delay - offer_delay;
      if (lead < 0)
        lead = 0;
    end

    summary = "";
    foreach (reached[k])
      summary = {summary, $sformatf(" %s %0d", edge_name(EDGE_FIRST_OFFSET + k), reached[k])};
    note($sformatf("drain edge: %0d trials, by offset%s", trials, summary));
    if (!done)
      fatal($sformatf("drain edge: not every offset from %s to %s reached in %0d trials", edge_name(EDGE_FIRST_OFFSET),
                      edge_name(EDGE_LAST_OFFSET), EDGE_TRIAL_LIMIT));
  endtask

  // ENERGY_RUN preset. A wrapper bench that reaches the register serves the
  // request. The engine must be idle with ENERGY_RUN at 0, so that no atom
  // energy is on its way to the sum.
  localparam int PRESET_WAIT_LIMIT = 100;

  logic [31:0] energy_preset_value = '0;
  int          energy_preset_requests = 0;
  int          energy_preset_served = 0;

  task automatic preset_energy(input logic [31:0] value);
    energy_preset_value = value;
    energy_preset_requests++;
    for (int waited = 0; energy_preset_served != energy_preset_requests; waited++) begin
      @(posedge core_clk);
      if (waited > PRESET_WAIT_LIMIT)
        fatal("no wrapper bench served the ENERGY_RUN preset, so this run cannot go on");
    end
    check_reg(REG_ENERGY_RUN, 32'hFFFF_FFFF, value, "ENERGY_RUN after the preset");
  endtask

  // The start of each frame from the case's energy_start_fN lines
  task automatic read_energy_starts(output logic [31:0] starts[MAX_FRAMES]);
    int    fd;
    int    frame;
    int    value;
    int    found;
    string path;
    string line;
    string key;
    string text;
    path = {case_dir, "/case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    found = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(trim(line), "%s %s", key, text) != 2 || key.len() <= 14 || key.substr(0, 13) != "energy_start_f")
        continue;
      frame = key.substr(14, key.len() - 1).atoi();
      if (frame < 0 || frame >= case_frames)
        fatal($sformatf("%s: %s out of range", path, key));
      void'($sscanf(text, "%d", value));
      starts[frame] = 32'(value);
      found++;
    end
    $fclose(fd);
    if (found != case_frames)
      fatal($sformatf("%s: %0d energy_start lines for %0d frames", path, found, case_frames));
  endtask

  // Each frame of the energy_wrap case from its preset start, across a wrap
  // point of the 32-bit sum
  task automatic test_energy_wrap();
    logic [31:0] starts[MAX_FRAMES];
    read_energy_starts(starts);
    for (int f = 0; f < case_frames; f++) begin
      step = $sformatf("wrap frame %0d", f);
      preset_energy(starts[f]);
      send_records(frame_first_record[f], frame_first_record[f] + frame_record_count[f] - 1);
      wait_atoms(atoms_expected + case_atoms[f]);
      check_reg(REG_ENERGY_RUN, 32'hFFFF_FFFF, case_energy[f], $sformatf("ENERGY_RUN before drain %0d", f));
      note($sformatf("wrap frame %0d: ENERGY_RUN from 0x%08h (%0d) to 0x%08h (%0d) over %0d atoms", f, starts[f],
                     signed'(starts[f]), case_energy[f], signed'(case_energy[f]), case_atoms[f]));
      start_drain(1'b1);
      finish_drain(f, f, 1'b0);
      check_quiet_state();
    end
  endtask

  // main

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 11);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    if ($value$plusargs("seed=%d", seed)) begin
      nbr_random = xorshift(32'h2545F491 ^ 32'(seed));
      force_random = xorshift(32'h7F4A7C15 + 32'(seed));
    end
    watchdog_us = (test_name == "workload") ? 200.0 : 120.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    fork
      begin
        #(watchdog_us * 1000.0);
        fatal($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
      end
    join_none

    note($sformatf("test %s, core_clk %0.3f ns, fab_clk 2.5 ns", test_name, core_period_ns));
    case (test_name)
      "workload", "small_atoms", "edge", "conflict", "lanes_apart", "bank0", "multiframe", "cutoff", "tiny", "single":
        case_name = test_name;
      "reset_core":  case_name = "lanes_apart";
      "reset_fab":   case_name = "lanes_apart";
      "busy_access": case_name = "tiny";
      "latency":     case_name = "single";
      "ctrl_drain":  case_name = "control";
      "drain_open":  case_name = "control";
      "drain_edge":  case_name = "drain_edge";
      "energy_wrap": case_name = "energy_wrap";
      default:       fatal($sformatf("unknown test '%s'", test_name));
    endcase
    if (test_name == "bank0" || test_name == "ctrl_drain")
      force_backpressure_percent = 50;
    if (test_name == "tiny") begin
      nbr_gap_percent = 30;
      force_backpressure_percent = 30;
    end
    prepare_case(case_name);

    case (test_name)
      "workload":    test_rate("neighbors_per_kcycle");
      "small_atoms": test_rate("small_atoms_neighbors_per_kcycle");
      "multiframe":  test_multiframe();
      "reset_core":  test_reset_core();
      "reset_fab":   test_reset_fab();
      "busy_access": test_busy_access();
      "latency":     test_latency();
      "tiny":        test_disabled_drain();
      "edge":        test_edge_and_energy();
      "ctrl_drain":  test_ctrl_drain();
      "drain_open":  test_drain_open();
      "drain_edge":  test_drain_edge();
      "energy_wrap": test_energy_wrap();
      default: begin
        if (test_name == "cutoff" && case_rc2 == 24'hFFFFFF)
          fail("case cutoff uses the reset value of CUTOFF");
        run_case_frames();
      end
    endcase

    clear_overflow();
    step = "end";

    // Give monitors of a wrapper bench one cycle to report before the verdict
    -> run_end;
    @(posedge core_clk);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
