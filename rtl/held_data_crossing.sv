// Held data qualified by a toggle, from a source clock to a destination clock.
// The source loads its held register and flips the request toggle only while no transfer is
// open, that is once the destination has acknowledged the previous toggle, so the held bits are
// stable whenever the destination samples them. A source reset waits for an open transfer in the
// same way before it loads the reset value, and the current value follows once the reset ends.
// After its own reset the destination holds its alive level low, and loads nothing, until it sees
// alive_seen_low high, which the source raises when it sees alive low. The source sends its
// current value again as soon as it sees alive high, so even a reset shorter than a source cycle
// gets a resend. A reset that comes before the source has seen alive high after the previous one
// may lose it. destination_valid is low from the destination's reset until a value has arrived.
module held_data_crossing #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic source_clk,
  input  logic source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic destination_clk,
  input  logic destination_reset,
  output logic [WIDTH-1:0] destination_data,
  output logic destination_valid
);

  logic [WIDTH-1:0] held;
  logic request;
  logic resend;
  logic acknowledge;
  logic alive;
  logic acknowledge_synced;
  logic alive_synced;
  logic alive_previous;
  logic alive_seen_low;
  logic alive_seen_low_synced;
  logic request_synced;
  logic transfer_open;
  logic alive_rise;
  logic send;

  // Source side
  sync_2ff u_acknowledge_sync (
    .clk(source_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  sync_2ff u_alive_sync (
    .clk(source_clk),
    .d(alive),
    .q(alive_synced)
  );

  assign transfer_open = acknowledge_synced != request;
  assign alive_rise = alive_synced && !alive_previous;
  assign send = !transfer_open && !source_reset && alive_synced && (resend || alive_rise || source_data != held);

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      resend <= 1'b1;
      alive_previous <= 1'b0;
      alive_seen_low <= 1'b0;
    end else begin
      alive_previous <= alive_synced;
      alive_seen_low <= !alive_synced;
      if (send) begin
        resend <= 1'b0;
      end else if (alive_rise) begin
        resend <= 1'b1;
      end
    end
  end

  // An open transfer keeps the held data and the request, through a source reset as well. It is
  // tested first so that in four-state simulation the unknown toggles of power-up fall through to
  // the reset branch, which makes them known.
  always_ff @(posedge source_clk) begin
    if (transfer_open) begin
    end else if (source_reset) begin
      held <= RESET_VALUE;
      request <= 1'b0;
    end else if (send) begin
      held <= source_data;
      request <= !request;
    end
  end

  // Destination side
  sync_2ff u_request_sync (
    .clk(destination_clk),
    .d(request),
    .q(request_synced)
  );

  sync_2ff u_alive_seen_low_sync (
    .clk(destination_clk),
    .d(alive_seen_low),
    .q(alive_seen_low_synced)
  );

  // Until it is alive, the destination acknowledges each toggle without loading, and the source
  // sends again once it sees alive high. Following the request here also makes the acknowledge
  // known in four-state simulation when the destination's reset ends before the source's.
  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_data <= RESET_VALUE;
      destination_valid <= 1'b0;
      acknowledge <= request_synced;
      alive <= 1'b0;
    end else begin
      if (alive_seen_low_synced) begin
        alive <= 1'b1;
      end
      if (!alive) begin
        acknowledge <= request_synced;
      end else if (request_synced != acknowledge) begin
        destination_data <= held;
        destination_valid <= 1'b1;
        acknowledge <= request_synced;
      end
    end
  end

endmodule
