// Smoke bench of the tree unit: tree checks, bitmaps and acceptance
module tva_tree_tb;
  import tva_pkg::*;

  logic                  clk_core = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  tree_start = 1'b0;
  logic                  tb_valid = 1'b0;
  logic                  tb_last = 1'b0;
  logic                  tb_bad = 1'b0;
  logic [255:0]          tb_data = '0;
  logic                  tb_ready;
  logic                  tree_loaded;
  logic                  tree_valid;
  logic [DEPTH_W-1:0]    tree_nodes;
  logic                  bm_rd = 1'b0;
  logic [NODE_W-1:0]     bm_addr = '0;
  logic [NODES-1:0]      bm_data;
  logic                  tgt_valid = 1'b0;
  logic                  tgt_ready;
  logic [31:0]           tgt_data = '0;
  logic                  acc_valid;
  logic                  acc_ready = 1'b0;
  logic [31:0]           acc_data;
  logic                  path_done;
  logic [7:0]            tree_status;

  tva_tree dut (.*);

  always #5 clk_core = !clk_core;

  int errors = 0;
  int cycle = 0;

  // stored tree as the bench expects it
  int          nodes;
  int          parent [64];
  int          depth [64];
  int          token [64];
  logic [63:0] ancestors [64];
  int          target [64];
  bit          loaded_ok;

  // descriptors as sent
  logic [31:0] words [72];
  int          beats;
  int          bad_beat;

  // center reads of the bitmaps
  bit          reader_on = 0;
  int          reads_checked = 0;
  int          tree_fail_pulses = 0;
  int          target_error_pulses = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $error("watchdog");
      $finish;
    end
  end

  always @(negedge clk_core) begin
    if (tree_status[3]) tree_fail_pulses++;
    if (tree_status[4]) target_error_pulses++;
  end

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  // The bench drives and samples at the falling edge, where every registered
  // ready and valid of the unit is settled for the next rising edge.
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  // random tree, parents anywhere below the node
  task automatic make_tree(int count, int token_range);
    nodes = count;
    for (int n = 0; n < 64; n++) begin
      if (n == 0) begin
        parent[n] = 0;
        depth[n] = 1;
      end else begin
        parent[n] = ($urandom % 4 == 0) ? n - 1 : $urandom % n;
        depth[n] = depth[parent[n]] + 1;
      end
      token[n] = $urandom % token_range;
      ancestors[n] = (n == 0) ? 64'd1 : ancestors[parent[n]] | (64'd1 << n);
    end
    for (int n = 0; n < 72; n++) begin
      words[n] = (n < count) ? {1'b1, 18'(token[n]), 7'(depth[n]), 6'(parent[n])} : 32'd0;
    end
    beats = (count + 7) / 8;
    bad_beat = -1;
  endtask

  // one tree packet, beats in order; without gaps it loads in eight cycles a beat
  bit no_gaps = 0;

  task automatic send_packet();
    int first_cycle;
    tree_start = 1'b1;
    tick();
    tree_start = 1'b0;
    first_cycle = cycle;
    for (int i = 0; i < beats; i++) begin
      tb_valid = 1'b1;
      tb_last = i == beats - 1;
      tb_bad = i == bad_beat;
      for (int j = 0; j < 8; j++) begin
        tb_data[32*j +: 32] = words[8*i + j];
      end
      while (!tb_ready) tick();
      tick();
      tb_valid = 1'b0;
      tb_data = 'x;
      if (!no_gaps && $urandom % 3 == 0) tick($urandom % 12);
    end
    tb_last = 1'b0;
    tb_bad = 1'b0;
    while (!tree_loaded) begin
      if (tgt_ready) fail("target taken before the tree was in");
      tick();
    end
    if (no_gaps && cycle - first_cycle > 8 * beats + 3)
      fail($sformatf("%0d beats loaded in %0d cycles", beats, cycle - first_cycle));
  endtask

  task automatic expect_tree(bit valid, int count);
    if (tree_valid !== valid) fail($sformatf("tree_valid %0b, expected %0b", tree_valid, valid));
    if (tree_nodes != count) fail($sformatf("tree_nodes %0d, expected %0d", tree_nodes, count));
    loaded_ok = valid;
  endtask

  // read back every bitmap as the center does
  task automatic read_bitmaps();
    for (int n = 0; n < nodes; n++) begin
      bm_rd = 1'b1;
      bm_addr = 6'(n);
      tick();
      bm_rd = 1'b0;
      if (bm_data !== ancestors[n]) fail($sformatf("bitmap of node %0d %h, expected %h", n, bm_data, ancestors[n]));
      reads_checked++;
    end
  endtask

  // random center reads in parallel with the acceptance
  initial begin
    logic [5:0] address;
    forever begin
      @(negedge clk_core);
      if (reader_on && $urandom % 2 == 0) begin
        address = 6'($urandom % nodes);
        bm_rd = 1'b1;
        bm_addr = address;
        @(negedge clk_core);
        bm_rd = 1'b0;
        if (bm_data !== ancestors[address]) fail($sformatf("parallel read of node %0d", address));
        reads_checked++;
      end
    end
  end

  // targets: kind 0 well formed, 1 wrong node index, 2 early last, 3 late last
  task automatic send_targets(int kind, int match_percent, int token_range);
    int count = nodes;
    for (int n = 0; n < 64; n++) begin
      target[n] = ($urandom % 100 < match_percent) ? token[($urandom % 2 == 0) ? n + 1 : $urandom % 64] : $urandom % token_range;
    end
    if (kind == 2) count = (nodes > 1) ? 1 + $urandom % (nodes - 1) : 2;
    if (kind == 3) count = nodes + 1 + $urandom % 3;
    for (int n = 0; n < count; n++) begin
      int index = n;
      if (kind == 1 && n == count / 2) index = n + 1;
      tgt_valid = 1'b1;
      tgt_data = {n == count - 1, 1'b0, 6'(index), 6'd0, 18'(target[n % 64])};
      while (!tgt_ready) tick();
      tick();
      tgt_valid = 1'b0;
      if ($urandom % 4 == 0) tick($urandom % 4);
    end
  endtask

  logic [31:0] got [3];

  task automatic collect_path();
    for (int i = 0; i < 3; i++) begin
      acc_ready = 1'b0;
      while ($urandom % 3 == 0) tick();
      acc_ready = 1'b1;
      while (!acc_valid) tick();
      got[i] = acc_data;
      tick();
      acc_ready = 1'b0;
    end
  endtask

  // path collector, started by collect_request
  bit collect_request = 0;

  initial begin
    forever begin
      wait (collect_request);
      collect_path();
      collect_request = 0;
    end
  end

  task automatic expected_path(bit error, output logic [31:0] path [3]);
    bit accepted [64];
    int best = 0;
    if (error) begin
      path[0] = 32'h8000_0000;
      path[1] = '0;
      path[2] = '0;
      return;
    end
    accepted[0] = 1;
    for (int n = 1; n < nodes; n++) begin
      accepted[n] = accepted[parent[n]] && token[n] == target[parent[n]];
      if (accepted[n] && depth[n] > depth[best]) best = n;
    end
    path[0] = {17'd0, 7'(depth[best]), 2'd0, 6'(best)};
    path[1] = ancestors[best][31:0];
    path[2] = ancestors[best][63:32];
  endtask

  task automatic run_acceptance(int kind, int match_percent, int token_range, bit parallel_reads);
    logic [31:0] want [3];
    int errors_before = target_error_pulses;
    bit error = !loaded_ok || kind != 0;
    reader_on = parallel_reads && loaded_ok;
    collect_request = 1;
    send_targets(kind, match_percent, token_range);
    wait (!collect_request);
    reader_on = 0;
    tick(4);
    expected_path(error, want);
    for (int i = 0; i < 3; i++) begin
      if (got[i] !== want[i]) fail($sformatf("path word %0d %h, expected %h (kind %0d)", i, got[i], want[i], kind));
    end
    if (!path_done) fail("path_done low after the path");
    if (tree_status[2] !== 1'b1) fail("status path bit low");
    if (target_error_pulses - errors_before != int'(error)) fail("target error pulse count");

    // no further target before the next tree
    tgt_valid = 1'b1;
    tgt_data = '0;
    tick(3);
    if (tgt_ready) fail("target ready after the path was returned");
    tgt_valid = 1'b0;
  endtask

  initial begin
    int fails_before;
    int count;
    int victim;
    int want_nodes;

    tick(3);
    rst_n = 1'b1;
    tick(2);

    // duplicate sibling tokens: 0-2-3 is the longest path
    nodes = 4;
    parent = '{default: 0};
    depth = '{default: 0};
    token = '{default: 0};
    parent[1] = 0; parent[2] = 0; parent[3] = 2;
    depth[0] = 1; depth[1] = 2; depth[2] = 2; depth[3] = 3;
    token[0] = 1; token[1] = 7; token[2] = 7; token[3] = 9;
    ancestors[0] = 64'h1; ancestors[1] = 64'h3; ancestors[2] = 64'h5; ancestors[3] = 64'hd;
    words = '{default: 0};
    for (int n = 0; n < 4; n++) words[n] = {1'b1, 18'(token[n]), 7'(depth[n]), 6'(parent[n])};
    beats = 1;
    bad_beat = -1;

    fork
      begin
        tgt_valid = 1'b1;
        tgt_data = {1'b0, 1'b0, 6'd0, 6'd0, 18'd7};
        tick(2);
      end
      send_packet();
    join
    tgt_valid = 1'b0;
    expect_tree(1, 4);
    read_bitmaps();
    target = '{default: 3};
    target[0] = 7;
    target[2] = 9;
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          tgt_valid = 1'b1;
          tgt_data = {n == 3, 1'b0, 6'(n), 6'd0, 18'(target[n])};
          while (!tgt_ready) tick();
          tick();
          tgt_valid = 1'b0;
        end
      end
      collect_path();
    join
    if (got[0] !== 32'h0000_0303 || got[1] !== 32'h0000_000d || got[2] !== 32'h0)
      fail($sformatf("duplicate siblings: %h %h %h", got[0], got[1], got[2]));

    // random valid trees and targets
    for (int t = 0; t < 40; t++) begin
      count = (t < 4) ? 64 - t : 1 + $urandom % 64;
      make_tree(count, 3);
      no_gaps = t < 4;
      if (t == 5) begin
        for (int n = 1; n < 64; n++) begin
          parent[n] = n - 1;
          depth[n] = n + 1;
          ancestors[n] = ancestors[n - 1] | (64'd1 << n);
          token[n] = 1;
          words[n] = {1'b1, 18'(token[n]), 7'(depth[n]), 6'(parent[n])};
        end
        count = 64;
        nodes = 64;
        beats = 8;
      end
      send_packet();
      expect_tree(1, count);
      if (t % 8 == 0) read_bitmaps();
      run_acceptance((t % 5 == 4) ? 1 + (t / 5) % 3 : 0, (t == 5) ? 100 : 60, 3, t % 2 == 1);
    end

    // a chain of 64 accepted nodes
    make_tree(64, 1);
    for (int n = 1; n < 64; n++) begin
      parent[n] = n - 1;
      depth[n] = n + 1;
      ancestors[n] = ancestors[n - 1] | (64'd1 << n);
      token[n] = 0;
      words[n] = {1'b1, 18'd0, 7'(depth[n]), 6'(parent[n])};
    end
    send_packet();
    expect_tree(1, 64);
    run_acceptance(0, 0, 1, 0);

    // invalid trees
    for (int t = 0; t < 8; t++) begin
      count = 3 + $urandom % 61;
      victim = 1 + $urandom % (count - 2);
      want_nodes = count;
      fails_before = tree_fail_pulses;
      make_tree(count, 3);
      case (t)
        0: words[victim][12:6] = 7'(depth[victim] + 1);
        1: words[victim][5:0] = 6'(victim + $urandom % (64 - victim));
        2: begin
          words[victim][31] = 1'b0;
          want_nodes = count - 1;
        end
        3: words[0][12:6] = 7'd2;
        4: bad_beat = $urandom % beats;
        5: begin
          words = '{default: 0};
          want_nodes = 1;
        end
        6: begin
          for (int n = count; n < 72; n++) words[n] = {1'b1, 18'd0, 7'd2, 6'd0};
          beats = 9;
          want_nodes = 64;
        end
        default: words[victim][12:6] = 7'(depth[victim] - 1);
      endcase
      send_packet();
      tick(2);
      if (tree_valid) fail($sformatf("invalid tree case %0d taken as valid", t));
      expect_tree(0, want_nodes);
      if (tree_status[1:0] !== 2'b01) fail("status of an invalid tree");
      if (tree_fail_pulses - fails_before != 1) fail($sformatf("tree error pulses after case %0d", t));
      run_acceptance(0, 60, 3, 0);
    end

    // a new packet clears the loaded tree
    make_tree(20, 3);
    tree_start = 1'b1;
    tick();
    tree_start = 1'b0;
    tick();
    if (tree_loaded || path_done) fail("tree_start left the tree loaded");
    send_packet();
    expect_tree(1, 20);
    run_acceptance(0, 60, 3, 1);

    if (reads_checked < 100) fail("too few bitmap reads");
    $display("bitmap reads %0d, tree errors %0d, target errors %0d, cycles %0d", reads_checked, tree_fail_pulses, target_error_pulses, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
