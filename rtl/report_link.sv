// ============================================================================
// report_link.sv         Report chain stage with own-report insertion
// ============================================================================

module report_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        own_valid,
  input  logic [63:0] own_data,
  output logic        own_ready,
  output logic        own_sent
);

  // Reports held at once, output register included. Three keeps every hop
  // within three cycles once rpt_out_ready is high.
  localparam int CAPACITY = 3;

  logic [1:0][63:0] buffer;
  logic [1:0]       buffer_count;
  logic             write_pointer;
  logic             read_pointer;
  logic             out_own;
  logic             last_own;
  logic             ready;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic       accept;
  logic       out_free;
  logic       forward_waiting;
  logic       take_own;
  logic       take_forward;
  logic [1:0] buffer_count_next;

  assign accept          = in_valid && in_ready;
  assign out_free        = !out_valid || out_ready;
  assign forward_waiting = buffer_count != 2'd0;

  // Own report goes unless a forwarded one waits and the last load was own
  assign own_ready    = rst_n && out_free && !(forward_waiting && last_own);
  assign take_own     = own_valid && own_ready;
  assign take_forward = out_free && forward_waiting && !take_own;

  assign buffer_count_next = buffer_count + 2'(accept) - 2'(take_forward);

  // ==========================================================================
  // Forward buffer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count  <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (accept)
        write_pointer <= !write_pointer;
      if (take_forward)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      buffer[write_pointer] <= in_data;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_own   <= 1'b0;
      last_own  <= 1'b0;
      own_sent  <= 1'b0;
    end else begin
      own_sent <= out_valid && out_ready && out_own;
      if (out_free) begin
        out_valid <= take_own || take_forward;
        out_own   <= take_own;
      end
      if (take_own || take_forward)
        last_own <= take_own;
    end
  end

  always_ff @(posedge clk) begin
    if (take_own)
      out_data <= own_data;
    else if (take_forward)
      out_data <= buffer[read_pointer];
  end

  // ==========================================================================
  // Input ready
  // ==========================================================================

  // Ready is computed from the occupancy after this edge, so no skid entry
  // is needed. The early reset clears it one edge before the link is reset.
  logic       out_valid_next;
  logic [2:0] occupancy_next;

  assign out_valid_next = out_free ? (take_own || take_forward) : 1'b1;
  assign occupancy_next = 3'(buffer_count_next) + 3'(out_valid_next);

  always_ff @(posedge clk) begin
    if (!ready_rst_n || !rst_n)
      ready <= 1'b0;
    else
      ready <= occupancy_next < 3'(CAPACITY);
  end

  assign in_ready = ready;

endmodule
