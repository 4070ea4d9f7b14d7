// ID map.
// Four 256x64 banks hold two 32-bit entries a row, so an ID has eight ways: bank b row
// S[7:0] ^ h_b(tag). Dispatch starts one operation at a time: a lookup (read the four rows, tag
// compare, plan a free way), a displacement search (try to move one resident to another of its
// rows), an insert of the planned entry, or a clear of one entry by a fresh lookup. Every read
// result is registered before it is used, and every write takes its data from registers.
module qrt_id_map (
  input  logic clk,
  input  logic reset,
  output logic sweep_done,
  input  logic lookup_start,
  input  logic clear_start,
  input  logic [3:0][7:0] start_rows,
  input  logic [19:0] start_tag,
  input  logic [2:0] clear_engine,
  input  logic [7:0] clear_node,
  output logic [7:0] hit,
  output logic [7:0][2:0] hit_engine,
  output logic [7:0][7:0] hit_node,
  output logic direct_ok,
  input  logic search_start,
  output logic search_done,
  output logic search_found,
  input  logic insert_start,
  input  logic [2:0] insert_engine,
  input  logic [7:0] insert_node
);

  import qrt_pkg::*;

  logic [7:0] sweep_row;
  logic [3:0][7:0] rows;
  logic [19:0] tag;
  logic [2:0] match_engine;
  logic [7:0] match_node;
  logic read_pending;
  logic clear_read;
  logic [7:0][31:0] read_entry;
  logic [7:0][31:0] stored_entry;
  logic [3:0][63:0] row_data;
  logic [7:0] clear_match;
  logic [1:0] direct_bank;
  logic direct_way;
  logic [3:0][1:0] free_ways;
  logic [1:0] plan_bank;
  logic plan_way;
  logic plan_ok;
  logic [1:0] clear_bank;
  logic clear_way;
  logic clear_found;
  logic search_active;
  logic [2:0] victim_issue;
  logic victim_last;
  logic evaluate_pending;
  logic [2:0] evaluate_victim;
  logic [3:0][7:0] evaluate_rows;
  logic [1:0] issue_bank;
  logic [19:0] issue_tag;
  logic [7:0] issue_low;
  logic [3:0][7:0] issue_rows;
  logic [1:0] evaluate_bank;
  logic target_free;
  logic [1:0] target_bank_next;
  logic target_way_next;
  logic [2:0] victim;
  logic [1:0] target_bank;
  logic [7:0] target_row;
  logic target_way;
  logic [63:0] target_data;
  logic [31:0] new_entry;
  logic [1:0] victim_bank;
  logic victim_way;
  logic [31:0] victim_entry;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;

  // Sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (lookup_start || clear_start) begin
      rows <= start_rows;
      tag <= start_tag;
      match_engine <= clear_engine;
      match_node <= clear_node;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      clear_read <= 1'b0;
    end else begin
      read_pending <= lookup_start || clear_start;
      clear_read <= clear_start;
    end
  end

  // Read results: rows, tag hits, clear matches and the least loaded row
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      read_entry[way] = bank_read_data[way / 2][32 * (way % 2) +: 32];
      stored_entry[way] = row_data[way / 2][32 * (way % 2) +: 32];
    end
    for (int bank = 0; bank < 4; bank++) begin
      free_ways[bank] = {~bank_read_data[bank][63], ~bank_read_data[bank][31]};
    end
    plan_ok = 1'b0;
    plan_bank = 2'd0;
    plan_way = 1'b0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (free_ways[bank] != 2'b00) begin
        plan_ok = 1'b1;
        plan_bank = 2'(bank);
        plan_way = !free_ways[bank][0];
      end
    end
    for (int bank = 3; bank >= 0; bank--) begin
      if (free_ways[bank] == 2'b11) begin
        plan_bank = 2'(bank);
        plan_way = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      row_data <= bank_read_data;
      direct_bank <= plan_bank;
      direct_way <= plan_way;
      for (int way = 0; way < 8; way++) begin
        hit[way] <= read_entry[way][31] && read_entry[way][19:0] == tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_ok <= 1'b0;
    end else if (read_pending) begin
      direct_ok <= plan_ok;
    end
  end

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      hit_engine[way] = stored_entry[way][30:28];
      hit_node[way] = stored_entry[way][27:20];
    end
  end

  // First matching entry of a clear. The entry is written back cleared straight from the read
  // data, so a clear holds the map for two cycles only; the path is a compare and a priority
  // pick between the SRAM output and its inputs.
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      clear_match[way] = read_entry[way] == {1'b1, match_engine, match_node, tag};
    end
    clear_found = 1'b0;
    clear_bank = 2'd0;
    clear_way = 1'b0;
    for (int way = 7; way >= 0; way--) begin
      if (clear_match[way]) begin
        clear_found = 1'b1;
        clear_bank = 2'(way / 2);
        clear_way = 1'(way % 2);
      end
    end
  end

  // Displacement search. One victim is tried per cycle in way order: its rows in the other three
  // banks are read, and the result is judged in the next cycle while the next victim is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      search_active <= 1'b0;
      victim_issue <= 3'd0;
      evaluate_pending <= 1'b0;
      search_done <= 1'b0;
      search_found <= 1'b0;
    end else begin
      search_done <= 1'b0;
      if (search_start) begin
        search_active <= 1'b1;
        victim_issue <= 3'd0;
        evaluate_pending <= 1'b0;
        search_found <= 1'b0;
      end else if (search_active) begin
        evaluate_pending <= !victim_last;
        if (!victim_last) begin
          victim_issue <= victim_issue + 3'd1;
        end
        if (evaluate_pending && target_free) begin
          search_active <= 1'b0;
          search_done <= 1'b1;
          search_found <= 1'b1;
        end else if (evaluate_pending && evaluate_victim == 3'd7) begin
          search_active <= 1'b0;
          search_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_last <= 1'b0;
    end else if (search_start) begin
      victim_last <= 1'b0;
    end else if (search_active && victim_issue == 3'd7) begin
      victim_last <= 1'b1;
    end
  end

  assign issue_bank = victim_issue[2:1];
  assign issue_tag = stored_entry[victim_issue][19:0];
  assign issue_low = rows[issue_bank] ^ map_hash(issue_tag, int'(issue_bank));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      issue_rows[bank] = issue_low ^ map_hash(issue_tag, bank);
    end
  end

  always_ff @(posedge clk) begin
    if (search_active && !victim_last) begin
      evaluate_victim <= victim_issue;
      evaluate_rows <= issue_rows;
    end
  end

  assign evaluate_bank = evaluate_victim[2:1];

  always_comb begin
    target_free = 1'b0;
    target_bank_next = 2'd0;
    target_way_next = 1'b0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (2'(bank) != evaluate_bank && (!bank_read_data[bank][31] || !bank_read_data[bank][63])) begin
        target_free = 1'b1;
        target_bank_next = 2'(bank);
        target_way_next = bank_read_data[bank][31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_active && evaluate_pending && target_free) begin
      victim <= evaluate_victim;
      target_bank <= target_bank_next;
      target_row <= evaluate_rows[target_bank_next];
      target_way <= target_way_next;
      target_data <= bank_read_data[target_bank_next];
    end
  end

  // Insert: the planned free way, or the victim's way with the victim moved to its target
  assign new_entry = {1'b1, insert_engine, insert_node, tag};
  assign victim_bank = victim[2:1];
  assign victim_way = victim[0];
  assign victim_entry = stored_entry[victim];

  // Bank ports
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = rows[bank];
      bank_write_data[bank] = row_data[bank];
      if (!sweep_done) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = sweep_row;
        bank_write_data[bank] = 64'd0;
      end else if (insert_start && direct_ok) begin
        if (2'(bank) == direct_bank) begin
          bank_enable[bank] = 1'b1;
          bank_write[bank] = 1'b1;
          if (direct_way) begin
            bank_write_data[bank][63:32] = new_entry;
          end else begin
            bank_write_data[bank][31:0] = new_entry;
          end
        end
      end else if (insert_start) begin
        if (2'(bank) == victim_bank) begin
          bank_enable[bank] = 1'b1;
          bank_write[bank] = 1'b1;
          if (victim_way) begin
            bank_write_data[bank][63:32] = new_entry;
          end else begin
            bank_write_data[bank][31:0] = new_entry;
          end
        end else if (2'(bank) == target_bank) begin
          bank_enable[bank] = 1'b1;
          bank_write[bank] = 1'b1;
          bank_address[bank] = target_row;
          bank_write_data[bank] = target_data;
          if (target_way) begin
            bank_write_data[bank][63:32] = victim_entry;
          end else begin
            bank_write_data[bank][31:0] = victim_entry;
          end
        end
      end else if (clear_read) begin
        if (clear_found && 2'(bank) == clear_bank) begin
          bank_enable[bank] = 1'b1;
          bank_write[bank] = 1'b1;
          bank_write_data[bank] = bank_read_data[bank];
          if (clear_way) begin
            bank_write_data[bank][63:32] = 32'd0;
          end else begin
            bank_write_data[bank][31:0] = 32'd0;
          end
        end
      end else if (search_active && !victim_last) begin
        bank_enable[bank] = 2'(bank) != issue_bank;
        bank_address[bank] = issue_rows[bank];
      end else begin
        bank_enable[bank] = lookup_start || clear_start;
        bank_address[bank] = start_rows[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    qrt_sram_256x64 u_sram (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

endmodule
