// AXI4-Lite register block on the cfg_clk root.
module opn_regs
  import opn_pkg::*;
(
  input  logic             clk,              // cfg root
  input  logic             reset_sync_n,     // cfg synchronizer output
  input  logic             core_in_reset,    // core synchronizer or top stage asserted

  // AXI4-LITE
  // Address bits 1:0 and data bits above the widest register are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       axi_awaddr,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [31:0]      axi_wdata,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  output logic [1:0]       axi_bresp,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  input  logic [7:0]       axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             axi_arvalid,
  output logic             axi_arready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             axi_rvalid,
  input  logic             axi_rready,

  // CORE DOMAIN
  output logic             gate_override,
  output logic             count_enable,
  output logic             snapshot_toggle,
  output logic             clear_toggle,
  output logic [7:0]       clear_mask,
  input  logic [7:0]       error,
  input  logic [12*32-1:0] snapshot
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] SNAPSHOT = 6'h01;
  localparam logic [5:0] ERROR = 6'h02;
  localparam logic [5:0] PARAM = 6'h03;

  logic reset_stage_n;
  logic write_ready_q;
  logic read_ready_q;
  logic write_valid_q;
  logic read_valid_q;
  logic write_strobe;
  logic read_strobe;

  logic [5:0]  write_word;
  logic        write_count;
  logic        write_mapped;
  logic        write_core;
  logic [5:0]  read_word;
  logic        read_count;
  logic        read_mapped;
  logic        read_core;
  logic [31:0] read_data;

  // CFG RESET STAGE
  always_ff @(posedge clk) begin
    reset_stage_n <= reset_sync_n;
  end

  // OUTPUT MASKING
  // The masked readies also qualify the transfers, so nothing happens at an edge
  // where the master saw the port held in reset.
  assign axi_awready = write_ready_q && reset_sync_n;
  assign axi_wready = write_ready_q && reset_sync_n;
  assign axi_bvalid = write_valid_q && reset_sync_n;
  assign axi_arready = read_ready_q && reset_sync_n;
  assign axi_rvalid = read_valid_q && reset_sync_n;

  assign write_strobe = axi_awready;
  assign read_strobe = axi_arready;

  // ADDRESS DECODE
  assign write_word = axi_awaddr[7:2];
  assign write_count = (write_word[5:4] == 2'b01) && (write_word[3:0] < 4'd12);
  assign write_mapped = (write_word[5:2] == 4'd0) || write_count;
  assign write_core = (write_word == SNAPSHOT) || (write_word == ERROR) || write_count;

  assign read_word = axi_araddr[7:2];
  assign read_count = (read_word[5:4] == 2'b01) && (read_word[3:0] < 4'd12);
  assign read_mapped = (read_word[5:2] == 4'd0) || read_count;
  assign read_core = (read_word == SNAPSHOT) || (read_word == ERROR) || read_count;

  // WRITE CHANNEL
  always_ff @(posedge clk) begin
    if (!reset_stage_n) begin
      write_ready_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      write_ready_q <= axi_awvalid && axi_wvalid && !write_valid_q && !write_ready_q;
      if (write_strobe) begin
        write_valid_q <= 1'b1;
      end else if (axi_bready) begin
        write_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      axi_bresp <= (!write_mapped || (write_core && core_in_reset)) ? SLVERR : OKAY;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!reset_stage_n) begin
      gate_override <= 1'b0;
      count_enable <= 1'b0;
    end else if (write_strobe && (write_word == CTRL)) begin
      gate_override <= axi_wdata[0];
      count_enable <= axi_wdata[1];
    end
  end

  // COMMANDS INTO THE CORE DOMAIN
  // The toggles and the mask take no reset, because a cfg reset alone must not look
  // like a command to the core domain, which keeps running.
  always_ff @(posedge clk) begin
    if (write_strobe && !core_in_reset && (write_word == SNAPSHOT)) begin
      snapshot_toggle <= !snapshot_toggle;
    end
    if (write_strobe && !core_in_reset && (write_word == ERROR)) begin
      clear_toggle <= !clear_toggle;
      clear_mask <= axi_wdata[7:0];
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (read_count && !core_in_reset) begin
      read_data = snapshot[read_word[3:0]*32 +: 32];
    end
    case (read_word)
      CTRL: read_data = {30'd0, count_enable, gate_override};
      ERROR: read_data = core_in_reset ? 32'd0 : {24'd0, error};
      PARAM: read_data = {28'd0, 4'(LINK_DEPTH)};
      default: ;
    endcase
  end

  // READ CHANNEL
  always_ff @(posedge clk) begin
    if (!reset_stage_n) begin
      read_ready_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_ready_q <= axi_arvalid && !read_valid_q && !read_ready_q;
      if (read_strobe) begin
        read_valid_q <= 1'b1;
      end else if (axi_rready) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      axi_rresp <= (!read_mapped || (read_core && core_in_reset)) ? SLVERR : OKAY;
      axi_rdata <= read_data;
    end
  end

endmodule
