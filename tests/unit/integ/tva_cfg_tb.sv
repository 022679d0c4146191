// Smoke bench of the configuration block: registers, commands and resets
module tva_cfg_tb;
  import tva_pkg::*;

  logic          clk_cfg = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_awvalid = 1'b0;
  logic          cfg_awready;
  logic [11:0]   cfg_awaddr = '0;
  logic [2:0]    cfg_awprot = '0;
  logic          cfg_wvalid = 1'b0;
  logic          cfg_wready;
  logic [31:0]   cfg_wdata = '0;
  logic [3:0]    cfg_wstrb = '0;
  logic          cfg_bvalid;
  logic          cfg_bready = 1'b0;
  logic [1:0]    cfg_bresp;
  logic          cfg_arvalid = 1'b0;
  logic          cfg_arready;
  logic [11:0]   cfg_araddr = '0;
  logic [2:0]    cfg_arprot = '0;
  logic          cfg_rvalid;
  logic          cfg_rready = 1'b0;
  logic [31:0]   cfg_rdata;
  logic [1:0]    cfg_rresp;
  logic [31:0]   cfg_config;
  logic          cmd_close_tgl;
  logic          cmd_clear_tgl;
  logic          cfg_in_reset;
  logic          core_in_reset = 1'b0;
  logic [31:0]   status = 32'h0000_1a05;
  logic [31:0]   count_heads = 32'd17;
  logic [31:0]   count_nodes = 32'd1088;
  logic [31:0]   count_pfx_drop = 32'd3;
  logic [31:0]   count_trees = 32'hffff_fffe;

  tva_cfg dut (.*);

  always #10 clk_cfg = !clk_cfg;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;
  int cycle = 0;

  always @(negedge clk_cfg) begin
    cycle++;
    if (cycle > 20000) begin
      $error("watchdog");
      $finish;
    end
  end

  task automatic fail(string what);
    errors++;
    $error("%s", what);
  endtask

  // drive and sample at the falling edge
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk_cfg);
  endtask

  // one write, AW and W after their own delays; returns the response and the
  // cycles from the later beat to the response
  logic [1:0] write_resp;
  int         write_gap;

  task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay, int b_delay = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int last_cycle = 0;
    int waited = 0;
    while (!(aw_done && w_done)) begin
      cfg_awvalid = !aw_done && aw_delay == 0;
      cfg_awaddr = addr;
      cfg_wvalid = !w_done && w_delay == 0;
      cfg_wdata = data;
      cfg_wstrb = strb;
      if (cfg_awvalid && cfg_awready) aw_done = 1;
      if (cfg_wvalid && cfg_wready) w_done = 1;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      if (cfg_bvalid) fail("response before the later beat");
      tick();
      last_cycle = cycle;
      if (++waited > 200) begin
        fail("write not taken");
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (!cfg_bvalid && waited < 200) begin
      tick();
      waited++;
    end
    write_gap = cycle - last_cycle + 1;
    write_resp = cfg_bresp;
    tick(b_delay);
    if (!cfg_bvalid) fail("response not held");
    cfg_bready = 1'b1;
    tick();
    cfg_bready = 1'b0;
    if (cfg_bvalid) fail("response after it was taken");
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [1:0] resp);
    write(addr, data, 4'hf, $urandom % 3, $urandom % 3, $urandom % 3);
    if (write_resp !== resp) fail($sformatf("write of %h answered %0d", addr, write_resp));
    if (write_gap != 1) fail($sformatf("write response %0d cycles after the later beat", write_gap));
  endtask

  // one read, sampled at the edge that takes the address
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  task automatic read(logic [11:0] addr, int r_delay = 0);
    int waited = 0;
    cfg_arvalid = 1'b1;
    cfg_araddr = addr;
    while (!cfg_arready && waited < 200) begin
      tick();
      waited++;
    end
    tick();
    cfg_arvalid = 1'b0;
    cfg_araddr = 'x;
    if (!cfg_rvalid) fail("read data not in the next cycle");
    tick(r_delay);
    read_data = cfg_rdata;
    read_resp = cfg_rresp;
    cfg_rready = 1'b1;
    tick();
    cfg_rready = 1'b0;
    if (cfg_rvalid) fail("read data after it was taken");
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] data, logic [1:0] resp);
    read(addr, $urandom % 3);
    if (read_data !== data || read_resp !== resp)
      fail($sformatf("read of %h gave %h/%0d, expected %h/%0d", addr, read_data, read_resp, data, resp));
  endtask

  initial begin
    logic        close_before;
    logic        clear_before;
    logic [1:0]  bits;
    logic [11:0] addr;
    logic        expect_mapped;
    logic [31:0] value;

    tick(2);
    if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) fail("handshake during reset");
    if (!cfg_in_reset) fail("cfg_in_reset low during reset");
    rst_n = 1'b1;
    tick();
    if (cfg_in_reset) fail("cfg_in_reset high after reset");

    // first access in the first cycle after reset
    expect_read(12'h000, 32'h5456_4131, OKAY);

    // register map
    expect_read(12'h004, 32'h1, OKAY);
    expect_read(12'h008, 32'h0, OKAY);
    expect_read(12'h00c, status, OKAY);
    expect_read(12'h010, count_heads, OKAY);
    expect_read(12'h014, count_nodes, OKAY);
    expect_read(12'h018, count_pfx_drop, OKAY);
    expect_read(12'h01c, count_trees, OKAY);
    expect_read(12'h020, 32'h0, SLVERR);
    expect_read(12'h804, 32'h0, SLVERR);
    expect_read(12'hffc, 32'h0, SLVERR);

    // CONFIG
    expect_write(12'h004, 32'h0, OKAY);
    if (cfg_config !== 32'h0) fail("CONFIG not written");
    expect_read(12'h004, 32'h0, OKAY);
    write(12'h004, 32'h1, 4'h0, 0, 0);
    expect_read(12'h004, 32'h0, OKAY);
    expect_write(12'h004, 32'hffff_ffff, OKAY);
    expect_read(12'h004, 32'h1, OKAY);

    // read-only and unmapped writes
    expect_write(12'h000, 32'h0, OKAY);
    expect_write(12'h00c, 32'h0, OKAY);
    expect_write(12'h024, 32'h0, SLVERR);
    expect_write(12'h404, 32'h0, SLVERR);
    expect_read(12'h000, 32'h5456_4131, OKAY);
    expect_read(12'h004, 32'h1, OKAY);

    // commands toggle once for each write of a one
    for (int i = 0; i < 12; i++) begin
      bits = 2'($urandom);
      close_before = cmd_close_tgl;
      clear_before = cmd_clear_tgl;
      expect_write(12'h008, {30'($urandom), bits}, OKAY);
      if (cmd_close_tgl !== (close_before ^ bits[0]) || cmd_clear_tgl !== (clear_before ^ bits[1]))
        fail("command toggles");
    end

    // beat order: AW first, W first, together
    for (int i = 0; i < 3; i++) begin
      write(12'h004, 32'(i % 2), 4'h1, (i == 0) ? 0 : 4, (i == 1) ? 0 : 4);
      if (write_gap != 1) fail("response timing");
      expect_read(12'h004, 32'(i % 2), OKAY);
    end

    // a read and a write of CONFIG in the same cycle: the read sees the old value
    cfg_arvalid = 1'b1;
    cfg_araddr = 12'h004;
    cfg_awvalid = 1'b1;
    cfg_awaddr = 12'h004;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h1;
    cfg_wstrb = 4'h1;
    if (!(cfg_arready && cfg_awready && cfg_wready)) fail("slave not ready");
    tick();
    cfg_arvalid = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    if (!cfg_rvalid || !cfg_bvalid) fail("responses of the same-cycle pair");
    if (cfg_rdata !== 32'h0) fail("same-cycle read did not return the old value");
    if (cfg_config !== 32'h1) fail("same-cycle write lost");
    cfg_rready = 1'b1;
    cfg_bready = 1'b1;
    tick();
    cfg_rready = 1'b0;
    cfg_bready = 1'b0;

    // a read returns the core value at the edge that takes its address
    cfg_arvalid = 1'b1;
    cfg_araddr = 12'h010;
    tick();
    cfg_arvalid = 1'b0;
    count_heads = 32'd18;
    cfg_rready = 1'b1;
    if (cfg_rdata !== 32'd17) fail("read not sampled at the address edge");
    tick();
    cfg_rready = 1'b0;

    // core in reset: writes wait, then commit once
    core_in_reset = 1'b1;
    tick();
    if (cfg_awready || cfg_wready) fail("write ready while the core is in reset");
    close_before = cmd_close_tgl;
    fork
      write(12'h008, 32'h1, 4'h1, 0, 0);
      begin
        tick(10);
        if (cmd_close_tgl !== close_before) fail("command taken while the core is in reset");
        core_in_reset = 1'b0;
      end
    join
    if (cmd_close_tgl === close_before) fail("command lost after the core reset");
    if (write_gap != 1) fail("held write response timing");

    // core enters reset in the cycle of the handshake: the commit waits
    close_before = cmd_close_tgl;
    cfg_awvalid = 1'b1;
    cfg_awaddr = 12'h008;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h1;
    cfg_wstrb = 4'h1;
    core_in_reset = 1'b1;
    tick();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    tick(5);
    if (cfg_bvalid || cmd_close_tgl !== close_before) fail("write committed while the core is in reset");
    core_in_reset = 1'b0;
    tick();
    if (!cfg_bvalid || cmd_close_tgl === close_before) fail("held write not committed");
    cfg_bready = 1'b1;
    tick();
    cfg_bready = 1'b0;

    // configuration reset in mid-write: no response, reset values back
    expect_write(12'h004, 32'h0, OKAY);
    expect_write(12'h008, 32'h3, OKAY);
    cfg_awvalid = 1'b1;
    cfg_awaddr = 12'h004;
    tick();
    cfg_awvalid = 1'b0;
    rst_n = 1'b0;
    tick();
    if (!cfg_in_reset) fail("cfg_in_reset low in reset");
    tick(7);
    if (cfg_bvalid || cfg_awready || cfg_wready || cfg_arready) fail("handshake in reset");
    if (cfg_config !== 32'h1 || cmd_close_tgl !== 1'b0 || cmd_clear_tgl !== 1'b0) fail("reset values");
    rst_n = 1'b1;
    tick();
    if (cfg_bvalid) fail("response of a write cut by reset");
    expect_write(12'h004, 32'h0, OKAY);
    expect_read(12'h004, 32'h0, OKAY);

    // random traffic
    for (int i = 0; i < 200; i++) begin
      addr = {($urandom % 8 == 0) ? 7'($urandom) : 7'd0, 3'($urandom), 2'b00};
      expect_mapped = addr[11:5] == 0;
      value = $urandom;
      close_before = cmd_close_tgl;
      if ($urandom % 2) begin
        write(addr, value, 4'hf, $urandom % 3, $urandom % 3, $urandom % 2);
        if (write_resp !== (expect_mapped ? OKAY : SLVERR) || write_gap != 1) fail("random write");
        if (expect_mapped && addr[4:2] == 3'd2 && cmd_close_tgl !== (close_before ^ value[0])) fail("random command");
        if (expect_mapped && addr[4:2] == 3'd1 && cfg_config !== {31'd0, value[0]}) fail("random CONFIG");
      end else begin
        read(addr, $urandom % 2);
        if (read_resp !== (expect_mapped ? OKAY : SLVERR)) fail("random read");
        if (!expect_mapped && read_data !== 0) fail("unmapped read data");
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
