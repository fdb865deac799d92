// Table bank crossbar testbench
`timescale 1ns/1ps

module bank_xbar_tb;

  localparam int CYCLES = 4000;

  logic         clk = 1'b0;
  logic [1:0]   req_valid = '0;
  logic [3:0]   req_bank = '0;
  logic [15:0]  req_addr = '0;
  wire  [1:0]   grant;
  logic [3:0]   read_bank = '0;
  wire  [119:0] read_data;
  wire  [3:0]   bank_ce;
  wire  [31:0]  bank_addr;
  logic [255:0] bank_rdata = '0;

  bank_xbar #(
    .LANES (2)
  ) dut (
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .grant      (grant),
    .read_bank  (read_bank),
    .read_data  (read_data),
    .bank_ce    (bank_ce),
    .bank_addr  (bank_addr),
    .bank_rdata (bank_rdata)
  );

  always #0.5 clk = ~clk;

  int   errors = 0;
  int   conflicts = 0;
  int   repeats = 0;
  logic lead = 1'b0;
  logic last_conflict = 1'b0;
  logic [1:0] last_grant = '0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("[%t] ERROR: %s", $realtime, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Expected grants, bank enables and addresses of the present requests
  task automatic check_cycle(input string what);
    logic [1:0] expected;
    logic [3:0] enables;
    logic conflict;
    conflict = &req_valid && req_bank[1:0] == req_bank[3:2];
    expected = req_valid;
    if (conflict)
      expected[~lead] = 1'b0;
    enables = '0;
    for (int l = 0; l < 2; l++)
      if (req_valid[l])
        enables[req_bank[2*l +: 2]] = 1'b1;
    if (grant !== expected)
      fail($sformatf("%s: requests %b on banks %0d and %0d granted %b, expected %b", what, req_valid,
                     req_bank[1:0], req_bank[3:2], grant, expected));
    if (bank_ce !== enables)
      fail($sformatf("%s: bank enables %b, expected %b", what, bank_ce, enables));
    for (int l = 0; l < 2; l++)
      if (expected[l] && bank_addr[8*req_bank[2*l +: 2] +: 8] !== req_addr[8*l +: 8])
        fail($sformatf("%s: bank %0d reads address 0x%02h, lane %0d asked for 0x%02h", what, req_bank[2*l +: 2],
                       bank_addr[8*req_bank[2*l +: 2] +: 8], l, req_addr[8*l +: 8]));
    if (conflict)
      conflicts++;
    if (conflict && last_conflict)
      repeats++;
    last_conflict = conflict;
    last_grant = grant;
  endtask

  task automatic drive(input logic [1:0] valid, input logic [1:0] bank0, input logic [7:0] addr0,
                       input logic [1:0] bank1, input logic [7:0] addr1);
    req_valid = valid;
    req_bank = {bank1, bank0};
    req_addr = {addr1, addr0};
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 11);
    step();

    // Two lanes on one bank: lane 0 wins, and lane 1 holds its request until
    // lane 0 has moved to another bank.
    $display("[%t] directed conflicts", $realtime);
    drive(2'b11, 2'd2, 8'h10, 2'd2, 8'h21);
    #0.1 check_cycle("first conflict");
    step();
    drive(2'b11, 2'd2, 8'h11, 2'd2, 8'h21);
    #0.1 check_cycle("lane 0 on the same bank again");
    step();
    drive(2'b11, 2'd3, 8'h12, 2'd2, 8'h21);
    #0.1 check_cycle("lane 0 on another bank");
    step();
    drive(2'b11, 2'd1, 8'h13, 2'd1, 8'h22);
    #0.1 check_cycle("second conflict");
    step();
    drive(2'b10, 2'd0, 8'h00, 2'd1, 8'h22);
    #0.1 check_cycle("loser alone");
    step();
    drive(2'b00, 2'd0, 8'h00, 2'd0, 8'h00);
    #0.1 check_cycle("no request");
    step();

    // Random requests, each held until it is granted, as the lanes do
    $display("[%t] %0d random cycles", $realtime, CYCLES);
    for (int n = 0; n < CYCLES; n++) begin
      logic [31:0] draw;
      for (int l = 0; l < 2; l++) begin
        if (!req_valid[l] || last_grant[l]) begin
          draw = next_random();
          req_valid[l] = draw[0] | draw[1];
          req_bank[2*l +: 2] = draw[3:2];
          req_addr[8*l +: 8] = draw[15:8];
        end
      end
      for (int b = 0; b < 4; b++)
        bank_rdata[64*b +: 64] = {next_random(), next_random()};
      read_bank = next_random();
      #0.1 check_cycle($sformatf("random cycle %0d", n));
      for (int l = 0; l < 2; l++)
        if (read_data[60*l +: 60] !== bank_rdata[64*read_bank[2*l +: 2] +: 60])
          fail($sformatf("lane %0d reads 0x%015h from bank %0d, which holds 0x%015h", l, read_data[60*l +: 60],
                         read_bank[2*l +: 2], bank_rdata[64*read_bank[2*l +: 2] +: 60]));
      step();
    end

    $display("[%t] %0d conflicts, %0d of them in the cycle after another", $realtime, conflicts, repeats);
    if (conflicts < CYCLES / 10 || repeats == 0)
      fail($sformatf("only %0d conflicts in %0d cycles, %0d of them in the cycle after another", conflicts, CYCLES, repeats));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL bank_xbar: %0d errors", errors);
    $finish;
  end

endmodule
