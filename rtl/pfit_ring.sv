module pfit_ring
  import pfit_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic [7:0]  ring_dout,

  input  logic [5:0]  sel_pixel,
  output logic [15:0] sel_thr,
  output logic [9:0]  sel_holdoff,
  output logic [7:0]  sel_lead,
  output logic [7:0]  sel_window
);

  logic                             shift_enable;
  logic                             segment_clk;
  logic [SEGMENT_BYTES-1:0][7:0]    segment;

  logic                             handshake_rst_n;
  logic                             request;
  logic                             ack_seen;
  logic                             request_seen;
  logic                             ack;
  logic                             copy;
  logic                             copy_clk;

  logic [PIXELS-1:0][15:0]          thr;
  logic [9:0]                       holdoff;
  logic [7:0]                       lead;
  logic [7:0]                       window;

  // segment
  // The synchronized ring reset also holds the segment still, which keeps
  // shifts out until the second ring_clk edge after ring_rst_n rises.
  assign shift_enable = ring_shift && ring_rst_n;

  pfit_clock_gate u_segment_gate (
    .clk    (ring_clk),
    .enable (shift_enable),
    .scan_en(scan_en),
    .gclk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment <= {segment[SEGMENT_BYTES-2:0], ring_din};
  end

  assign ring_dout = segment[SEGMENT_BYTES-1];

  // update request, ring side
  // Either reset clears the ring side of the handshake, so that a core reset
  // leaves no request or acknowledgement behind, and holds it until its
  // release: an update at a ring_clk edge before the core's reset is released
  // is ignored, and one at a later edge is copied. The core's reset is
  // released at a clk edge, asynchronously to ring_clk, into these flops
  // alone; a release inside their recovery window leaves the request either
  // way, and the core's two-stage synchronizer is the next to sample it.
  assign handshake_rst_n = ring_rst_n && rst_n;

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !ack_seen;
    end else begin
      request <= ring_update && !ack_seen;
    end
  end

  pfit_sync u_ack_sync (
    .clk  (ring_clk),
    .rst_n(handshake_rst_n),
    .d    (ack),
    .q    (ack_seen)
  );

  // update request, core side
  pfit_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // The request is low from the core's reset on, so a request that the
  // synchronizer passes on was raised after the release and is copied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  assign copy = request_seen && !ack;

  // core copy
  pfit_clock_gate u_copy_gate (
    .clk    (clk),
    .enable (copy),
    .scan_en(scan_en),
    .gclk   (copy_clk)
  );

  for (genvar p = 0; p < PIXELS; p++) begin : g_thr
    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        thr[p] <= 16'hffff;
      end else begin
        thr[p] <= {segment[2*p+1], segment[2*p]};
      end
    end
  end

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
      lead <= '0;
      window <= '0;
    end else begin
      holdoff <= {segment[2*PIXELS+1][1:0], segment[2*PIXELS]};
      lead <= segment[2*PIXELS+2];
      window <= segment[2*PIXELS+3];
    end
  end

  // pixel select
  always_ff @(posedge clk) begin
    sel_thr <= thr[sel_pixel];
    sel_holdoff <= holdoff;
    sel_lead <= lead;
    sel_window <= window;
  end

endmodule
