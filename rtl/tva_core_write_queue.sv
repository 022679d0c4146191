// Write queue of one score store macro, taking up to two scores a cycle
module tva_core_write_queue #(
  parameter int WIDTH = 40,
  parameter int INDEX_W = 3
) (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              push_low,
  input  logic [WIDTH-1:0]  data_low,
  input  logic              push_high,
  input  logic [WIDTH-1:0]  data_high,
  input  logic              pop,
  output logic              valid,
  output logic [WIDTH-1:0]  head
);

  localparam int DEPTH = 1 << INDEX_W;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [INDEX_W-1:0]  write_index;
  logic [INDEX_W-1:0]  write_next;
  logic [INDEX_W-1:0]  read_index;
  logic [INDEX_W:0]    count;
  logic [1:0]          pushes;

  assign write_next = write_index + 1'b1;
  assign pushes = {1'b0, push_low} + {1'b0, push_high};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             write_low;
    logic             write_high;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write_low = push_low && (write_index == INDEX_W'(e));
    assign write_high = push_high && ((push_low ? write_next : write_index) == INDEX_W'(e));

    tva_icg u_icg (
      .clk (clk_core),
      .en  (write_low || write_high),
      .se  (scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_high ? data_high : data_low;
    end

    assign entry[e] = value;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(pushes);
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_W+1)'(pushes) - (INDEX_W+1)'(pop);
    end
  end

  assign valid = count != '0;
  assign head = entry[read_index];

  // The reset comes through flops without reset, whose power-up values can look
  // like a short reset, so the checks start after eight reset cycles in a row.
  logic [3:0] reset_cycles;
  logic       checks_armed;
  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end
  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && checks_armed) begin
      assert (count + (INDEX_W+1)'(pushes) <= (INDEX_W+1)'(DEPTH) + (INDEX_W+1)'(pop));
      assert (!(pop && !valid));
    end
  end

endmodule
