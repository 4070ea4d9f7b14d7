// Unit test of qrt_id_map: lookups, inserts with displacement, drops and clears against a
// reference of the map rules
module id_map_tb;
  import qrt_pkg::*;

  localparam int OPERATIONS = 6000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic sweep_done;
  logic lookup_start = 1'b0;
  logic clear_start = 1'b0;
  logic [3:0][7:0] start_rows;
  logic [19:0] start_tag;
  logic [2:0] clear_engine;
  logic [7:0] clear_node;
  logic [7:0] hit;
  logic [7:0][2:0] hit_engine;
  logic [7:0][7:0] hit_node;
  logic direct_ok;
  logic search_start = 1'b0;
  logic search_done;
  logic search_found;
  logic insert_start = 1'b0;
  logic [2:0] insert_engine;
  logic [7:0] insert_node;

  qrt_id_map dut (.*);

  always #5 clk = ~clk;

  `include "map_model.svh"

  int errors;
  int inserts;
  int moves;
  int drops;
  int clears;
  int lookups;
  int multi_hits;

  // Entries in the map, for clears
  logic [27:0] live_low [$];
  logic [2:0] live_engine [$];
  logic [7:0] live_node [$];

  task automatic start_read(input logic [27:0] low, input logic is_clear, input logic [2:0] engine, input logic [7:0] node);
    for (int b = 0; b < 4; b++) begin
      start_rows[b] = model_row(low, b);
    end
    start_tag = low[27:8];
    clear_engine = engine;
    clear_node = node;
    lookup_start = !is_clear;
    clear_start = is_clear;
    @(posedge clk);
    #1;
    lookup_start = 1'b0;
    clear_start = 1'b0;
  endtask

  task automatic check_lookup(input logic [27:0] low);
    for (int v = 0; v < 8; v++) begin
      logic [31:0] entry;
      logic expect_hit;
      entry = model_map[v / 2][model_row(low, v / 2)][v % 2];
      expect_hit = entry[31] && entry[19:0] == low[27:8];
      if (hit[v] !== expect_hit) begin
        $display("ERROR lookup %h way %0d hit %b expected %b", low, v, hit[v], expect_hit);
        errors++;
      end else if (expect_hit && (hit_engine[v] !== entry[30:28] || hit_node[v] !== entry[27:20])) begin
        $display("ERROR lookup %h way %0d entry %0d/%0d expected %0d/%0d", low, v, hit_engine[v], hit_node[v], entry[30:28], entry[27:20]);
        errors++;
      end
    end
    if ($countones(hit) > 1) begin
      multi_hits++;
    end
  endtask

  function automatic logic [63:0] bank_word(input int b, input int r);
    case (b)
      0: return dut.g_bank[0].u_sram.u_macro.memory[r];
      1: return dut.g_bank[1].u_sram.u_macro.memory[r];
      2: return dut.g_bank[2].u_sram.u_macro.memory[r];
      default: return dut.g_bank[3].u_sram.u_macro.memory[r];
    endcase
  endfunction

  task automatic compare_banks();
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        logic [63:0] stored;
        stored = bank_word(b, r);
        if (stored !== {model_map[b][r][1], model_map[b][r][0]}) begin
          $display("ERROR bank %0d row %0d holds %h expected %h", b, r, stored, {model_map[b][r][1], model_map[b][r][0]});
          errors++;
        end
      end
    end
  endtask

  // Insert one entry the way dispatch does: lookup, then the planned way or a search, then write
  task automatic insert(input logic [27:0] low, input logic [2:0] engine, input logic [7:0] node);
    logic expect_ok;
    logic moved;
    logic dut_ok;
    start_read(low, 1'b0, 3'd0, 8'd0);
    @(posedge clk);
    #1;
    check_lookup(low);
    lookups++;
    dut_ok = direct_ok;
    if (!direct_ok) begin
      search_start = 1'b1;
      @(posedge clk);
      #1;
      search_start = 1'b0;
      while (!search_done) begin
        @(posedge clk);
        #1;
      end
      dut_ok = search_found;
    end
    expect_ok = model_insert(low, {1'b1, engine, node, low[27:8]}, moved);
    if (dut_ok !== expect_ok) begin
      $display("ERROR insert %h accepted %b expected %b", low, dut_ok, expect_ok);
      errors++;
    end
    if (dut_ok) begin
      insert_engine = engine;
      insert_node = node;
      insert_start = 1'b1;
      @(posedge clk);
      #1;
      insert_start = 1'b0;
    end
    if (expect_ok) begin
      inserts++;
      live_low.push_back(low);
      live_engine.push_back(engine);
      live_node.push_back(node);
    end else begin
      drops++;
    end
    if (moved) begin
      moves++;
    end
  endtask

  task automatic clear(input int index);
    logic [27:0] low;
    low = live_low[index];
    start_read(low, 1'b1, live_engine[index], live_node[index]);
    @(posedge clk);
    @(posedge clk);
    #1;
    model_clear(low, live_engine[index], live_node[index]);
    live_low.delete(index);
    live_engine.delete(index);
    live_node.delete(index);
    clears++;
  endtask

  // S[27:0] drawn from a few row neighbourhoods, so rows fill up and IDs alias
  function automatic logic [27:0] random_low();
    logic [27:0] low;
    low[27:8] = 20'($urandom_range(0, 47));
    low[7:0] = 8'($urandom_range(0, 3));
    if ($urandom_range(0, 7) == 0) begin
      low = 28'($urandom);
    end
    return low;
  endfunction

  initial begin
    errors = 0;
    inserts = 0;
    moves = 0;
    drops = 0;
    clears = 0;
    lookups = 0;
    multi_hits = 0;
    model_map_reset();
    // Hash vectors of the specification
    if (map_hash(20'h12345, 0) != 8'h67 || map_hash(20'h12345, 1) != 8'hC7 || map_hash(20'h12345, 2) != 8'hD3 || map_hash(20'h12345, 3) != 8'hE5) begin
      $display("ERROR map_hash vector");
      errors++;
    end
    if (scramble(64'h0123456789ABCDEF) != 64'h63AC84224CBA2ADC || level_bucket(1'b1, 32'h12345) != 7'h17) begin
      $display("ERROR scramble or bucket vector");
      errors++;
    end
    repeat (3) @(posedge clk);
    #1;
    reset = 1'b0;
    while (!sweep_done) begin
      @(posedge clk);
      #1;
    end
    compare_banks();
    for (int op = 0; op < OPERATIONS; op++) begin
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 5 || live_low.size() == 0) begin
        insert(random_low(), 3'($urandom_range(0, 7)), 8'($urandom));
      end else if (pick < 8) begin
        clear($urandom_range(0, live_low.size() - 1));
      end else begin
        logic [27:0] low;
        low = live_low.size() > 0 && $urandom_range(0, 1) ? live_low[$urandom_range(0, live_low.size() - 1)] : random_low();
        start_read(low, 1'b0, 3'd0, 8'd0);
        @(posedge clk);
        #1;
        check_lookup(low);
        lookups++;
      end
      if (op % 500 == 0) begin
        compare_banks();
      end
    end
    compare_banks();
    if (moves < 20 || drops < 20 || clears < 500 || multi_hits < 50) begin
      $display("ERROR weak coverage: %0d moves %0d drops %0d clears %0d multi-hit lookups", moves, drops, clears, multi_hits);
      errors++;
    end
    $display("id_map_tb: %0d inserts (%0d after a move), %0d drops, %0d clears, %0d lookups (%0d with several hits)", inserts, moves, drops, clears, lookups, multi_hits);
    if (errors == 0) begin
      $display("PASS id_map_tb");
    end else begin
      $display("FAIL id_map_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
