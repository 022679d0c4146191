// Smoke bench of the sampler link (two skid buffers in a row) and the reset synchronizer
module tva_link_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [24:0]   in_data = '0;
  logic          mid_valid;
  logic          mid_ready;
  logic [24:0]   mid_data;
  logic          out_valid;
  logic          out_ready = 1'b0;
  logic [24:0]   out_data;

  logic          pin_n = 1'b0;
  logic          scan_mode = 1'b0;
  logic          sync_n;

  tva_skid #(.W(25)) u_west (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (mid_valid),
    .out_ready  (mid_ready),
    .out_data   (mid_data)
  );

  tva_skid #(.W(25)) u_east (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .in_valid   (mid_valid),
    .in_ready   (mid_ready),
    .in_data    (mid_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  tva_rst_sync u_sync (
    .clk        (clk),
    .rst_in_n   (pin_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (sync_n)
  );

  always #5 clk = !clk;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  logic [24:0] sent [$];
  int          received = 0;
  int          full_rate = 0;

  initial begin
    logic [24:0] word;
    bit taken = 0;
    bit full;

    // synchronizer: release after four edges, assertion within two
    tick(4);
    if (sync_n !== 1'b0) fail("synchronizer output high in reset");
    #2 pin_n = 1'b1;
    for (int i = 1; i <= 4; i++) begin
      tick();
      if (sync_n !== (i == 4)) fail($sformatf("release at edge %0d", i));
    end
    #2 pin_n = 1'b0;
    #1 if (u_sync.sync_q !== 2'b00) fail("synchronizer not cleared at once");
    tick();
    if (sync_n !== 1'b1) fail("assertion passed on before an edge");
    tick();
    if (sync_n !== 1'b0) fail("assertion not passed on at the second edge");
    scan_mode = 1'b1;
    #1 pin_n = 1'b1;
    #1 if (sync_n !== 1'b1) fail("scan bypass");
    pin_n = 1'b0;
    #1 if (sync_n !== 1'b0) fail("scan bypass");
    scan_mode = 1'b0;

    // link under random traffic, then at full rate
    tick(2);
    if (in_ready) fail("link ready in reset");
    rst_n = 1'b1;
    tick();
    for (int cycle = 0; cycle < 6000; cycle++) begin
      full = cycle >= 4000;
      if (cycle == 3000) begin
        rst_n = 1'b0;
        tick();
        if (in_ready || out_valid || mid_valid) fail("link not empty in reset");
        sent.delete();
        in_valid = 1'b0;
        taken = 0;
        tick(2);
        rst_n = 1'b1;
      end
      if (!in_valid || taken) begin
        in_valid = full || $urandom % 2 == 0;
        in_data = 25'($urandom);
      end
      out_ready = full || $urandom % 3 != 0;
      taken = in_valid && in_ready;
      if (taken) sent.push_back(in_data);
      if (out_valid && out_ready) begin
        if (sent.size() == 0) fail("word from nowhere");
        else begin
          word = sent.pop_front();
          if (out_data !== word) fail("word order");
          received++;
          if (full) full_rate++;
        end
      end
      tick();
    end
    $display("words %0d, at full rate %0d", received, full_rate);
    if (received < 3000) fail("too few words");
    if (full_rate < 1990) fail($sformatf("link below one word a cycle: %0d", full_rate));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
