// Reference of the ID map rules: four banks of 256 rows with two ways each

logic [31:0] model_map [4][256][2];

function automatic logic [7:0] model_row(input logic [27:0] low, input int bank);
  return low[7:0] ^ qrt_pkg::map_hash(low[27:8], bank);
endfunction

function automatic void model_map_reset();
  for (int b = 0; b < 4; b++) begin
    for (int r = 0; r < 256; r++) begin
      model_map[b][r][0] = 32'd0;
      model_map[b][r][1] = 32'd0;
    end
  end
endfunction

// Entry of way v (bank v / 2, way v % 2) among the ID's eight
function automatic logic [31:0] model_way(input logic [27:0] low, input int v);
  return model_map[v / 2][model_row(low, v / 2)][v % 2];
endfunction

function automatic logic model_hit(input logic [27:0] low, input int v);
  logic [31:0] entry;
  entry = model_way(low, v);
  return entry[31] && entry[19:0] == low[27:8];
endfunction

// Insert into the least loaded row, else move one resident; returns 0 when the entry is dropped
function automatic logic model_insert(input logic [27:0] low, input logic [31:0] entry, output logic moved);
  int best_bank;
  int best_way;
  int best_free;
  moved = 1'b0;
  best_bank = -1;
  best_way = 0;
  best_free = 0;
  for (int b = 0; b < 4; b++) begin
    int free;
    free = (model_map[b][model_row(low, b)][0][31] ? 0 : 1) + (model_map[b][model_row(low, b)][1][31] ? 0 : 1);
    if (free > best_free) begin
      best_free = free;
      best_bank = b;
      best_way = model_map[b][model_row(low, b)][0][31] ? 1 : 0;
    end
  end
  if (best_bank >= 0) begin
    model_map[best_bank][model_row(low, best_bank)][best_way] = entry;
    return 1'b1;
  end
  for (int v = 0; v < 8; v++) begin
    int b;
    int w;
    logic [31:0] victim;
    logic [7:0] victim_low;
    b = v / 2;
    w = v % 2;
    victim = model_map[b][model_row(low, b)][w];
    victim_low = model_row(low, b) ^ qrt_pkg::map_hash(victim[19:0], b);
    for (int other = 0; other < 4; other++) begin
      if (other != b) begin
        logic [7:0] target;
        target = victim_low ^ qrt_pkg::map_hash(victim[19:0], other);
        for (int tw = 0; tw < 2; tw++) begin
          if (!model_map[other][target][tw][31]) begin
            model_map[other][target][tw] = victim;
            model_map[b][model_row(low, b)][w] = entry;
            moved = 1'b1;
            return 1'b1;
          end
        end
      end
    end
  end
  return 1'b0;
endfunction

// Clear the first entry with this tag, engine and node
function automatic void model_clear(input logic [27:0] low, input logic [2:0] engine, input logic [7:0] node);
  for (int v = 0; v < 8; v++) begin
    if (model_way(low, v) == {1'b1, engine, node, low[27:8]}) begin
      model_map[v / 2][model_row(low, v / 2)][v % 2] = 32'd0;
      return;
    end
  end
endfunction
