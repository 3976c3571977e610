// ============================================================================
// tb_ring.sv             Ring stop and register file against a model
// ============================================================================

module tb_ring (
  output logic finished,
  output int   failures
);

  import pmi_pkg::*;

  localparam int PERIOD = 5000;

  logic        clk = 1'b0;
  logic        rst_raw_n = 1'b0;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic [47:0] in_data = '0;
  logic        out_valid;
  logic [47:0] out_data;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [7:0]  reg_read_address;
  logic [31:0] reg_read_data;
  status_t     status = '0;
  config_t     config_live;
  logic        enable;

  always #(PERIOD / 2) clk = !clk;

  reset_synchronizer reset_sync (
    .clk         (clk),
    .rst_in_n    (rst_raw_n),
    .test_mode   (1'b0),
    .rst_early_n (),
    .rst_out_n   (rst_n)
  );

  ring_stop dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_address (reg_read_address),
    .reg_read_data    (reg_read_data)
  );

  register_file registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (reg_write),
    .address      (reg_address),
    .write_data   (reg_write_data),
    .read_address (reg_read_address),
    .read_data    (reg_read_data),
    .status       (status),
    .config_live  (config_live),
    .enable       (enable)
  );

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("ring         FAIL at %0t ps: %s", $time, message);
  endtask

  // ==========================================================================
  // Register map model
  // ==========================================================================

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      8'h00:   return 32'h0000_0001;
      8'h01:   return 32'h0000_0802;
      8'h02:   return 32'h0000_1000;
      8'h04:   return 32'hFFFF_FFFF;
      8'h05:   return 32'hFFFF_FFFF;
      8'h06:   return 32'hFFFF_FFFF;
      8'h0F:   return 32'h504D_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] writable(input logic [7:0] address);
    case (address)
      8'h00:   return 32'h0000_0031;
      8'h01:   return 32'h0000_1F03;
      8'h02:   return 32'h00FF_FFFF;
      8'h04:   return 32'hFFFF_FFFF;
      8'h05:   return 32'hFFFF_FFFF;
      8'h06:   return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Reads see the staged set, the snapshot sees the active set
  logic [31:0] model[256];
  logic [31:0] active[256];

  task automatic reset_model();
    for (int address = 0; address < 256; address++) begin
      model[address]  = reset_value(8'(address));
      active[address] = reset_value(8'(address));
    end
  endtask

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address == 8'h08)
      return {status.reports, status.dropped};
    if (address == 8'h09)
      return {16'd0, status.truncated};
    return model[address];
  endfunction

  // ==========================================================================
  // Frame model
  // ==========================================================================

  int          cycle;
  bit          sampled_valid[int];
  logic [47:0] sampled_frame[int];
  bit          expected_valid[int];
  logic [47:0] expected_frame[int];
  int          release_edges;
  bit          counting_release;
  int          writes_done;
  int          reads_done;
  int          forwarded;
  int          protected_writes;
  int          reset_reads;
  bit          checking_reset_reads;
  int          commits;
  int          changing_commits;
  int          assert_edges;
  bit          counting_assert;

  always @(posedge clk) begin
    logic [47:0] frame;
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic [7:0]  address;

    cycle++;

    // Reset takes effect at the fourth edge after either change of the
    // input, so the first frame is accepted at the fourth edge after release
    if (counting_assert) begin
      assert_edges++;
      if (!rst_n && assert_edges != 4)
        fail($sformatf("ring reset asserted at edge %0d after rst_ring_n fell", assert_edges));
      if (!rst_n)
        counting_assert = 1'b0;
    end
    if (counting_release) begin
      release_edges++;
      if (rst_n && release_edges != 4)
        fail($sformatf("ring reset released at edge %0d after rst_ring_n", release_edges));
      if (rst_n)
        counting_release = 1'b0;
    end

    // Output and register state
    if (out_valid != expected_valid[cycle])
      fail($sformatf("ring_out_valid %b, expected %b", out_valid, expected_valid[cycle]));
    else if (out_valid && out_data != expected_frame[cycle])
      fail($sformatf("ring_out_data %h, expected %h", out_data, expected_frame[cycle]));
    if (cycle > 4 && (config_live.carrier != active[0][5:4] || enable != model[0][0] ||
        config_live.subband_size != active[1][1:0] || config_live.subband_first != active[1][12:8] ||
        config_live.noise != active[2][23:0] || config_live.mask != {active[6], active[5], active[4]}))
      fail("config_live differs from the committed registers, or enable from CONTROL");

    // Frames in flight are lost in reset
    if (!rst_n) begin
      sampled_valid[cycle - 1] = 1'b0;
      sampled_valid[cycle - 2] = 1'b0;
      reset_model();
    end else if (sampled_valid[cycle - 2]) begin
      frame   = sampled_frame[cycle - 2];
      kind    = frame[47:46];
      hop     = frame[45:43];
      address = frame[39:32];
      if (kind <= 2'd1 && hop == 3'd0) begin
        if (kind == 2'd0) begin
          if (writable(address) != 32'hFFFF_FFFF && (writable(address) | frame[31:0]) != writable(address))
            protected_writes++;
          model[address] = (model[address] & ~writable(address)) | (frame[31:0] & writable(address));
          if (address == ADDR_COMMIT) begin
            commits++;
            if ({active[0][5:4], active[1], active[2], active[4], active[5], active[6]} !=
                {model[0][5:4], model[1], model[2], model[4], model[5], model[6]})
              changing_commits++;
            for (int index = 0; index <= 6; index++)
              active[index] = model[index];
          end
          writes_done++;
        end else begin
          expected_valid[cycle + 1] = 1'b1;
          expected_frame[cycle + 1] = {2'd2, 3'd0, 3'd0, address, model_read(address)};
          if (checking_reset_reads && model_read(address) == reset_value(address))
            reset_reads++;
          reads_done++;
        end
      end else begin
        if (kind <= 2'd1)
          frame[45:43] = hop - 3'd1;
        expected_valid[cycle + 1] = 1'b1;
        expected_frame[cycle + 1] = frame;
        forwarded++;
      end
    end
    if (in_valid && rst_n) begin
      sampled_valid[cycle] = 1'b1;
      sampled_frame[cycle] = in_data;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [47:0] random_frame();
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic [7:0]  address;
    int          pick;
    kind = 2'($urandom_range(3));
    hop  = $urandom_range(1) ? 3'd0 : 3'($urandom_range(7, 1));
    pick = $urandom_range(3);
    if (pick <= 1)
      address = 8'(ADDR_CONTROL) + 8'($urandom_range(15));
    else if (pick == 2)
      address = 8'($urandom);
    else
      address = 8'($urandom_range(6));
    return {kind, hop, 3'($urandom), address, 32'($urandom)};
  endfunction

  // Stimulus changes on the falling edge
  task automatic send(input logic [47:0] frame);
    in_valid = 1'b1;
    in_data  = frame;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic random_frames(input int count, input int rate);
    repeat (count) begin
      in_valid = $urandom_range(99) < rate;
      in_data  = random_frame();
      if ($urandom_range(15) == 0)
        status = status_t'({$urandom, $urandom});
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  task automatic pulse_reset(input int cycles);
    wait (rst_n);
    @(posedge clk);
    #($urandom_range(PERIOD - 200, 200));
    rst_raw_n       = 1'b0;
    assert_edges    = 0;
    counting_assert = 1'b1;
    repeat (cycles) @(posedge clk);
    #($urandom_range(PERIOD - 200, 200));
    rst_raw_n        = 1'b1;
    release_edges    = 0;
    counting_release = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    finished = 1'b0;
    failures = 0;
    reset_model();
    repeat (4) @(posedge clk);
    #1000;
    rst_raw_n        = 1'b1;
    counting_release = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);

    // Reset values of the whole map, back to back
    checking_reset_reads = 1'b1;
    for (int address = 0; address < 256; address++)
      send({2'd1, 3'd0, 3'd0, 8'(address), 32'd0});
    repeat (4) @(posedge clk);
    checking_reset_reads = 1'b0;
    if (reset_reads != 256)
      fail($sformatf("%0d of 256 addresses read their reset value", reset_reads));

    // Read-only and unlisted addresses ignore writes
    for (int address = 0; address < 256; address++)
      send({2'd0, 3'd0, 3'd0, 8'(address), 32'hFFFF_FFFF});
    for (int address = 0; address < 256; address++)
      send({2'd1, 3'd0, 3'd0, 8'(address), 32'd0});

    // Write then read back to back
    for (int round = 0; round < 200; round++) begin
      logic [7:0] address;
      address = 8'($urandom_range(6));
      send({2'd0, 3'd0, 3'd0, address, 32'($urandom)});
      send({2'd1, 3'd0, 3'd0, address, 32'd0});
    end

    // Staged writes reach config_live together, at the COMMIT
    for (int round = 0; round < 20; round++) begin
      for (int address = 0; address <= 6; address++)
        if (address != 3)
          send({2'd0, 3'd0, 3'd0, 8'(address), 32'($urandom)});
      repeat (3) @(negedge clk);
      send({2'd0, 3'd0, 3'd0, ADDR_COMMIT, 32'($urandom)});
      send({2'd1, 3'd0, 3'd0, ADDR_COMMIT, 32'd0});
    end

    // Random frames with resets
    random_frames(3000, 70);
    for (int pulse = 0; pulse < 30; pulse++) begin
      fork
        random_frames($urandom_range(40, 5), $urandom_range(100));
        begin
          #($urandom_range(5 * PERIOD));
          pulse_reset($urandom_range(6, 3));
        end
      join
    end
    random_frames(1000, 100);
    repeat (4) @(posedge clk);

    $display("ring         %0d writes, %0d reads, %0d forwarded frames, %0d writes to read-only bits, %0d commits",
             writes_done, reads_done, forwarded, protected_writes, commits);
    if (commits < 40 || changing_commits < 20)
      fail($sformatf("%0d commits, %0d of them changing the configuration", commits, changing_commits));
    finished = 1'b1;
  end

endmodule
