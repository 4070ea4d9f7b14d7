// Level table.
// One 256x64 SRAM holds a row per live price level, shared by dispatch, the engines and the own
// table through one arbiter (dispatch first, then the engines round robin, then the own table).
// A granted request reads its row at the grant edge and, when it carries a mask or an own-count
// change, writes the merged row back at the next edge, so every request is atomic on its row.
// The old row comes back two edges after the grant: rsp_valid is high for the one cycle between
// grant + 1 and grant + 2, with the row on the shared rsp_row bus.
module qrt_level_table #(parameter int N_ENGINES = 6) (
  input  logic clk,
  input  logic reset,
  output logic sweep_done,
  input  logic dispatch_req_valid,
  output logic dispatch_req_ready,
  input  qrt_pkg::level_req_t dispatch_req,
  output logic dispatch_rsp_valid,
  input  logic [N_ENGINES-1:0] engine_req_valid,
  output logic [N_ENGINES-1:0] engine_req_ready,
  input  qrt_pkg::level_req_t [N_ENGINES-1:0] engine_req,
  output logic [N_ENGINES-1:0] engine_rsp_valid,
  input  logic own_req_valid,
  output logic own_req_ready,
  input  qrt_pkg::level_req_t own_req,
  output logic own_rsp_valid,
  output logic [63:0] rsp_row
);

  import qrt_pkg::*;

  localparam int ENGINE_INDEX_W = $clog2(N_ENGINES);

  logic [7:0] sweep_row;
  logic write_pending;
  logic port_free;
  logic [N_ENGINES-1:0] engine_pick;
  logic [ENGINE_INDEX_W-1:0] engine_pick_index;
  logic [ENGINE_INDEX_W-1:0] last_engine;
  logic engine_grant;
  logic grant;
  level_req_t granted;
  logic granted_writes;
  logic [7:0] pending_row;
  logic [63:0] pending_mask;
  logic [63:0] pending_wdata;
  logic [1:0] pending_delta;
  logic read_pending;
  logic read_dispatch;
  logic [N_ENGINES-1:0] read_engine;
  logic read_own;
  logic [63:0] merged_row;
  logic [6:0] merged_own;
  logic [63:0] write_row;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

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

  // Round robin among the engines, starting after the last one granted
  always_comb begin
    engine_pick = '0;
    engine_pick_index = '0;
    for (int step = N_ENGINES; step >= 1; step--) begin
      int index;
      index = int'(last_engine) + step;
      if (index >= N_ENGINES) begin
        index = index - N_ENGINES;
      end
      if (engine_req_valid[index]) begin
        engine_pick = '0;
        engine_pick[index] = 1'b1;
        engine_pick_index = ENGINE_INDEX_W'(index);
      end
    end
  end

  // Grants
  assign port_free = sweep_done && !write_pending;
  assign dispatch_req_ready = port_free;
  assign engine_req_ready = (port_free && !dispatch_req_valid) ? engine_pick : '0;
  assign own_req_ready = port_free && !dispatch_req_valid && !(|engine_req_valid);
  assign engine_grant = port_free && !dispatch_req_valid && (|engine_req_valid);
  assign grant = port_free && (dispatch_req_valid || (|engine_req_valid) || own_req_valid);

  always_comb begin
    if (dispatch_req_valid) begin
      granted = dispatch_req;
    end else if (|engine_req_valid) begin
      granted = engine_req[engine_pick_index];
    end else begin
      granted = own_req;
    end
  end

  assign granted_writes = (|granted.mask) || granted.own_delta != OWN_DELTA_NONE;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_engine <= ENGINE_INDEX_W'(N_ENGINES - 1);
    end else if (engine_grant) begin
      last_engine <= engine_pick_index;
    end
  end

  // Request held for the write edge
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= grant && granted_writes;
      read_pending <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pending_row <= granted.row;
      pending_mask <= granted.mask;
      pending_wdata <= granted.wdata;
      pending_delta <= granted.own_delta;
      read_dispatch <= dispatch_req_valid;
      read_engine <= engine_req_ready;
      read_own <= own_req_ready && own_req_valid;
    end
  end

  // Merge of the old row
  assign merged_row = (sram_read_data & ~pending_mask) | (pending_wdata & pending_mask);

  always_comb begin
    merged_own = merged_row[ROW_OWN +: 7];
    if (pending_delta == OWN_DELTA_PLUS) begin
      merged_own = merged_own + 7'd1;
    end else if (pending_delta == OWN_DELTA_MINUS) begin
      merged_own = merged_own - 7'd1;
    end
    write_row = merged_row;
    write_row[ROW_OWN +: 7] = merged_own;
  end

  // SRAM port
  always_comb begin
    if (!sweep_done) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = sweep_row;
      sram_write_data = 64'd0;
    end else if (write_pending) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = pending_row;
      sram_write_data = write_row;
    end else begin
      sram_enable = grant;
      sram_write = 1'b0;
      sram_address = granted.row;
      sram_write_data = 64'd0;
    end
  end

  qrt_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Response
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_rsp_valid <= 1'b0;
      engine_rsp_valid <= '0;
      own_rsp_valid <= 1'b0;
    end else begin
      dispatch_rsp_valid <= read_pending && read_dispatch;
      engine_rsp_valid <= read_pending ? read_engine : '0;
      own_rsp_valid <= read_pending && read_own;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rsp_row <= sram_read_data;
    end
  end

endmodule
