// Unit test of qrt_level_table: random requesters against a reference copy of the rows
module level_table_tb;
  import qrt_pkg::*;

  localparam int N = 6;
  localparam int REQUESTERS = N + 2;
  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic sweep_done;
  logic dispatch_req_valid;
  logic dispatch_req_ready;
  level_req_t dispatch_req;
  logic dispatch_rsp_valid;
  logic [N-1:0] engine_req_valid;
  logic [N-1:0] engine_req_ready;
  level_req_t [N-1:0] engine_req;
  logic [N-1:0] engine_rsp_valid;
  logic own_req_valid;
  logic own_req_ready;
  level_req_t own_req;
  logic own_rsp_valid;
  logic [63:0] rsp_row;

  qrt_level_table #(.N_ENGINES(N)) dut (.*);

  always #5 clk = ~clk;

  // Requester r: 0 dispatch, 1..N engines, N+1 own table
  logic [REQUESTERS-1:0] valid;
  level_req_t request [REQUESTERS];
  logic [REQUESTERS-1:0] ready;
  logic [REQUESTERS-1:0] rsp;
  logic [REQUESTERS-1:0] granted;
  logic [63:0] reference [256];
  logic [63:0] expected [REQUESTERS];
  int due [REQUESTERS];
  int waiting [REQUESTERS];
  int cycle;
  int errors;
  int grants;
  int writes;
  int collisions;
  int max_engine_wait;
  int last_row;

  assign dispatch_req_valid = valid[0];
  assign dispatch_req = request[0];
  assign own_req_valid = valid[N + 1];
  assign own_req = request[N + 1];
  for (genvar e = 0; e < N; e++) begin : g_map
    assign engine_req_valid[e] = valid[e + 1];
    assign engine_req[e] = request[e + 1];
  end
  assign ready = {own_req_ready, engine_req_ready, dispatch_req_ready};
  assign rsp = {own_rsp_valid, engine_rsp_valid, dispatch_rsp_valid};

  function automatic level_req_t random_request();
    level_req_t r;
    int pick;
    r.row = 8'($urandom_range(0, 5));
    if ($urandom_range(0, 9) == 0) begin
      r.row = 8'($urandom);
    end
    r.wdata = {$urandom, $urandom};
    r.mask = '0;
    r.own_delta = OWN_DELTA_NONE;
    pick = $urandom_range(0, 4);
    if (pick == 1) begin
      r.mask = {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
    end else if (pick == 2) begin
      r.mask[45:30] = '1;
    end else if (pick == 3) begin
      r.own_delta = $urandom_range(0, 1) ? OWN_DELTA_PLUS : OWN_DELTA_MINUS;
    end else if (pick == 4) begin
      r.mask[ROW_INCOMPLETE] = 1'b1;
      r.own_delta = OWN_DELTA_PLUS;
    end
    return r;
  endfunction

  function automatic logic [63:0] merge(input logic [63:0] old, input level_req_t r);
    logic [63:0] row;
    row = (old & ~r.mask) | (r.wdata & r.mask);
    if (r.own_delta == OWN_DELTA_PLUS) begin
      row[ROW_OWN +: 7] = row[ROW_OWN +: 7] + 7'd1;
    end else if (r.own_delta == OWN_DELTA_MINUS) begin
      row[ROW_OWN +: 7] = row[ROW_OWN +: 7] - 7'd1;
    end
    return row;
  endfunction

  task automatic start_over();
    for (int i = 0; i < 256; i++) begin
      reference[i] = 64'd0;
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      valid[r] = 1'b0;
      due[r] = -1;
      waiting[r] = 0;
    end
  endtask

  initial begin
    errors = 0;
    grants = 0;
    writes = 0;
    collisions = 0;
    max_engine_wait = 0;
    start_over();
    repeat (3) @(posedge clk);
    reset = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      // A reset in mid-traffic clears the rows again
      if (cycle == CYCLES / 2) begin
        reset = 1'b1;
        start_over();
        @(posedge clk);
        #1;
        reset = 1'b0;
      end
      #1;
      if (!sweep_done) begin
        if (|ready) begin
          $display("ERROR grant during sweep");
          errors++;
        end
      end
      // Requests, judged just before the edge
      #3;
      begin
        int granted_now;
        granted_now = 0;
        last_row = -1;
        for (int r = 0; r < REQUESTERS; r++) begin
          granted[r] = valid[r] && ready[r];
          if (granted[r]) begin
            granted_now++;
            expected[r] = reference[request[r].row];
            reference[request[r].row] = merge(reference[request[r].row], request[r]);
            due[r] = cycle + 2;
            grants++;
            if ((|request[r].mask) || request[r].own_delta != OWN_DELTA_NONE) begin
              writes++;
            end
            if (r >= 1 && r <= N) begin
              if (waiting[r] > max_engine_wait) begin
                max_engine_wait = waiting[r];
              end
            end
            waiting[r] = 0;
          end
        end
        if (granted_now > 1) begin
          $display("ERROR %0d grants in one cycle", granted_now);
          errors++;
        end
        if (valid[0] && !granted[0] && granted_now > 0) begin
          $display("ERROR engine or own table granted ahead of dispatch");
          errors++;
        end
        if (granted[N + 1] && (|valid[N:0])) begin
          $display("ERROR own table granted ahead of others");
          errors++;
        end
      end
      @(posedge clk);
      // Responses in the cycle after the edge
      #1;
      if (!$onehot0(rsp)) begin
        $display("ERROR several responses at once %b", rsp);
        errors++;
      end
      for (int r = 0; r < REQUESTERS; r++) begin
        if (rsp[r]) begin
          if (due[r] != cycle + 1) begin
            $display("ERROR requester %0d response at cycle %0d, due %0d", r, cycle + 1, due[r]);
            errors++;
          end else if (rsp_row !== expected[r]) begin
            $display("ERROR requester %0d row %h expected %h", r, rsp_row, expected[r]);
            errors++;
          end
          due[r] = -1;
        end else if (due[r] == cycle + 1) begin
          $display("ERROR requester %0d response missing", r);
          errors++;
          due[r] = -1;
        end
      end
      // New requests: held until granted, at most one outstanding
      for (int r = 0; r < REQUESTERS; r++) begin
        if (granted[r]) begin
          valid[r] = 1'b0;
        end
        if (valid[r] && sweep_done) begin
          waiting[r]++;
        end
        if (!valid[r] && due[r] < 0 && $urandom_range(0, 3) == 0) begin
          valid[r] = 1'b1;
          request[r] = random_request();
          if (r == 0 && $urandom_range(0, 3) != 0) begin
            valid[r] = 1'b0;
          end
        end
      end
      if (valid[1] && valid[2] && request[1].row == request[2].row) begin
        collisions++;
      end
    end
    // Final comparison of every row
    for (int i = 0; i < 256; i++) begin
      if (dut.u_sram.u_macro.memory[i] !== reference[i]) begin
        $display("ERROR row %0d holds %h expected %h", i, dut.u_sram.u_macro.memory[i], reference[i]);
        errors++;
      end
    end
    if (grants < 10000 || writes < 5000 || collisions < 100) begin
      $display("ERROR too little traffic: %0d grants %0d writes %0d collisions", grants, writes, collisions);
      errors++;
    end
    if (max_engine_wait > 40) begin
      $display("ERROR an engine waited %0d cycles", max_engine_wait);
      errors++;
    end
    $display("level_table_tb: %0d grants, %0d writes, %0d same-row pairs, longest engine wait %0d", grants, writes, collisions, max_engine_wait);
    if (errors == 0) begin
      $display("PASS level_table_tb");
    end else begin
      $display("FAIL level_table_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
