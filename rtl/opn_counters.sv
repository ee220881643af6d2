// Link counters, their snapshots and the error bits in the core domain.
module opn_counters (
  input  logic           clk,              // ungated core branch
  input  logic           reset_n,          // top reset stage
  input  logic [11:0]    link_valid,       // L1 by link index
  input  logic           count_enable,     // CTRL bit on cfg_clk
  input  logic           snapshot_toggle,  // on cfg_clk
  input  logic           clear_toggle,     // on cfg_clk
  input  logic [7:0]     clear_mask,       // on cfg_clk, stable while clear_toggle moves
  input  logic [3:0]     dest_error,
  input  logic [3:0]     gate_error,
  output logic [12*32-1:0] snapshot,
  output logic [7:0]     error
);

  logic [31:0] count [12];
  logic        snapshot_seen;
  logic        clear_seen;
  logic        snapshot_pulse;
  logic        clear_pulse;

  // COMMANDS FROM THE REGISTER BLOCK
  // The seen copies have no reset, so a toggle left over from before a core reset
  // is absorbed while the reset is held instead of firing afterwards.
  always_ff @(posedge clk) begin
    snapshot_seen <= snapshot_toggle;
    clear_seen <= clear_toggle;
  end

  assign snapshot_pulse = snapshot_toggle ^ snapshot_seen;
  assign clear_pulse = clear_toggle ^ clear_seen;

  // LINK COUNTERS AND SNAPSHOTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      if (!reset_n) begin
        count[i] <= '0;
        snapshot[i*32 +: 32] <= '0;
      end else begin
        if (count_enable && link_valid[i]) begin
          count[i] <= count[i] + 32'd1;
        end
        if (snapshot_pulse) begin
          snapshot[i*32 +: 32] <= count[i];
        end
      end
    end
  end

  // ERROR BITS
  // A set and a clear at the same edge leave the bit set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= '0;
    end else begin
      error <= (error & ~(clear_mask & {8{clear_pulse}})) | {gate_error, dest_error};
    end
  end

endmodule
