module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 8;
  localparam int REPORTS_PER_KIND = 3;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] IRQ_STATUS = 8'h0C;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'bx;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         pix_valid;
  logic [511:0] pix_data;
  logic [31:0]  pix_keep;
  logic         pix_last;
  logic         pwr_st_req;
  logic         pwr_st_ack;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [17:0]  scan_in = 'x;
  logic [17:0]  scan_out;
  logic         vdd_st;

  realtime core_half = 0.34ns;
  realtime reg_half = 2.5ns;
  string   scenario;
  bit      checks_on = 1'b0;
  int      error_count = 0;
  int      errors_of_kind [string];
  int      cycles = 0;
  int      rail_off_cycles = 0;
  int      rail_off_request_cycles = 0;
  int      clamp_open_cycles = 0;
  int      tiles_on_cycles = 0;

  always #(core_half) core_clk = ~core_clk;
  always #(reg_half) reg_clk = ~reg_clk;

  latite_ste u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_rdata   ('x),
    .axi_rresp   ('x),
    .axi_rlast   (1'bx),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_keep    (pix_keep),
    .pix_last    (pix_last),
    .pwr_st_req  (pwr_st_req),
    .pwr_st_ack  (pwr_st_ack),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  xprop_pmic u_pmic (
    .pwr_st_req (pwr_st_req),
    .pwr_st_ack (pwr_st_ack),
    .vdd_st     (vdd_st)
  );

  // each kind of fault is reported a few times and then only counted
  function automatic void fail(input string kind, input string detail = "");
    error_count++;
    if (!errors_of_kind.exists(kind)) begin
      errors_of_kind[kind] = 0;
    end
    errors_of_kind[kind]++;
    if (errors_of_kind[kind] <= REPORTS_PER_KIND) begin
      $error("%t %s %s", $realtime, kind, detail);
    end
  endfunction

`ifdef XPROP_NETLIST
  // A flat netlist keeps no hierarchy of its own. The probes, written from it, check the clamp cells found
  // by instance name, and take tiles_on from the clamp_open register of tile 0, which is set in ON alone.
  xprop_netlist_probes u_probes ();
  wire tiles_on = u_probes.tiles_on;
  wire clamp_enable = u_probes.clamp_enable;
`else
  wire tiles_on = u_dut.u_power_ctrl.tiles_on;
  wire clamp_enable = u_dut.tile_clamp_enable[0];
`endif

  // top outputs
  always @(negedge core_clk) begin
    if (checks_on) begin
      cycles++;
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if ($isunknown(reg_rdata)) fail("reg_rdata unknown", $sformatf("%h", reg_rdata));
      if ($isunknown(reg_irq)) fail("reg_irq unknown");
      if ($isunknown(axi_araddr)) fail("axi_araddr unknown", $sformatf("%h", axi_araddr));
      if ($isunknown(axi_arlen)) fail("axi_arlen unknown");
      if ($isunknown(axi_arsize)) fail("axi_arsize unknown");
      if ($isunknown(axi_arburst)) fail("axi_arburst unknown");
      if ($isunknown(axi_arvalid)) fail("axi_arvalid unknown");
      if ($isunknown(axi_rready)) fail("axi_rready unknown");
      if ($isunknown(pix_valid)) fail("pix_valid unknown");
      if ($isunknown(pix_data)) fail("pix_data unknown", $sformatf("%h", pix_data));
      if ($isunknown(pix_keep)) fail("pix_keep unknown", $sformatf("%h", pix_keep));
      if ($isunknown(pix_last)) fail("pix_last unknown");
      if ($isunknown(pwr_st_req)) fail("pwr_st_req unknown");
      if ($isunknown(scan_out)) fail("scan_out unknown", $sformatf("%b", scan_out));
    end
    if (vdd_st !== 1'b1) begin
      rail_off_cycles++;
      if (pwr_st_req === 1'b1) begin
        rail_off_request_cycles++;
      end
    end
    if (clamp_enable === 1'b1) begin
      clamp_open_cycles++;
    end
    if (tiles_on === 1'b1) begin
      tiles_on_cycles++;
    end
  end

`ifndef XPROP_NETLIST
  // both sides of every clamp bank, from time 0
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always @(negedge core_clk) begin
      if ($isunknown(u_dut.g_clamp[t].u_clamp.data_out)) begin
        fail($sformatf("tile %0d: unknown past the clamps", t), $sformatf("%b", u_dut.g_clamp[t].u_clamp.data_out));
      end
      if ($isunknown({u_dut.in_credit[t], u_dut.seq_ready[t], u_dut.halo_out_data[t], u_dut.halo_out_valid[t],
                      u_dut.out_data[t], u_dut.out_keep[t], u_dut.out_valid[t], u_dut.out_last[t],
                      u_dut.tile_scan_out[t]})) begin
        fail($sformatf("tile %0d: unknown on a net fed by the clamps", t));
      end
      if (vdd_st !== 1'b1 && u_dut.g_clamp[t].u_clamp.data_in !== 'x) begin
        fail($sformatf("tile %0d: output known while VDD_ST is off", t), $sformatf("%b", u_dut.g_clamp[t].u_clamp.data_in));
      end
      if (u_dut.u_power_ctrl.tiles_on === 1'b1 && vdd_st === 1'b1 && $isunknown(u_dut.g_clamp[t].u_clamp.data_in)) begin
        fail($sformatf("tile %0d: output unknown with the tiles on", t), $sformatf("%b", u_dut.g_clamp[t].u_clamp.data_in));
      end
    end
  end
`endif

  // register port, four-phase
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : 'x;
    reg_req <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 200);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 200);
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_ns);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    do begin
      reg_read_word(STATUS, status);
    end while (status[bit_index] !== value && $realtime - start < limit_ns * 1ns);
    if (status[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d not %b after %0d ns: %h", bit_index, value, limit_ns, status));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_both();
    int core_ns;
    int reg_ns;
    core_ns = 20 + $urandom_range(0, 30);
    reg_ns = 20 + $urandom_range(0, 30);
    fork
      begin
        #(core_ns * 1ns);
        core_rst_n = 1'b1;
      end
      begin
        #(reg_ns * 1ns);
        reg_rst_n = 1'b1;
      end
    join
    checks_on = 1'b1;
  endtask

  task automatic power_up();
    reg_write_word(CTRL, 32'h1);
    wait_status(1, 1'b1, 20000);
  endtask

  task automatic power_down();
    reg_write_word(CTRL, 32'h0);
    wait_status(2, 1'b0, 20000);
    wait_status(1, 1'b0, 1000);
  endtask

  task automatic run_off();
    logic [31:0] status;
    core_cycles(3000);
    reg_read_word(STATUS, status);
    if (status[3:0] !== 4'b0000) fail($sformatf("STATUS with the tiles off: %h", status));
    core_cycles(1000);
    if (rail_off_cycles < 4000) fail($sformatf("only %0d cycles with VDD_ST off", rail_off_cycles));
  endtask

  task automatic run_power();
    logic [31:0] value;
    core_cycles(200);
    power_up();
    core_cycles(300 + $urandom_range(0, 300));
    power_down();
    core_cycles(200);
    power_up();
    core_cycles($urandom_range(50, 400));
    u_pmic.collapse();
    wait_status(1, 1'b0, 1000);
    reg_read_word(IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("POWER_LOST not set after a loss: %h", value));
    reg_read_word(CTRL, value);
    if (value[0] !== 1'b0) fail($sformatf("TILE_POWER not cleared after a loss: %h", value));
    wait_status(2, 1'b0, 20000);
    reg_write_word(IRQ_STATUS, 32'h4);
    power_up();
    core_cycles(300);
    if (u_pmic.ups < 3 || u_pmic.downs < 1 || u_pmic.losses != 1) begin
      fail($sformatf("power cycles: %0d up, %0d down, %0d lost", u_pmic.ups, u_pmic.downs, u_pmic.losses));
    end
    if (tiles_on_cycles < 600) fail($sformatf("only %0d cycles with the tiles on", tiles_on_cycles));
  endtask

  task automatic run_scan();
    int shift_cycles;
    core_cycles(200);
    if (pwr_st_req !== 1'b1) fail("pwr_st_req not held high in scan mode");
    u_pmic.hold_off = 1'b0;
    shift_cycles = 0;
    while (pwr_st_ack !== 1'b1 && shift_cycles < 200) begin
      core_cycles(1);
      shift_cycles++;
    end
    if (pwr_st_ack !== 1'b1) fail("no pwr_st_ack in scan mode");
    core_cycles(300);
    if (rail_off_request_cycles < 200) fail($sformatf("only %0d cycles with VDD_ST off in scan", rail_off_request_cycles));
    if (clamp_open_cycles < 300) fail($sformatf("only %0d cycles with the clamps open in scan", clamp_open_cycles));
  endtask

  // random scan data, capture in about one cycle of eight
  always @(posedge core_clk) begin
    if (scan_mode) begin
      scan_in <= 18'($urandom);
      scan_en <= ($urandom_range(0, 7) != 0);
    end
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "power";
    end
    u_pmic.configure($urandom_range(50, 400), $urandom_range(20, 100), $urandom_range(50, 300));
    if (scenario == "scan") begin
      core_half = 5ns;
      reg_half = 5ns;
      scan_mode = 1'b1;
      scan_en = 1'b1;
      u_pmic.hold_off = 1'b1;
    end
    reset_both();
    case (scenario)
      "off": run_off();
      "power": run_power();
      "scan": run_scan();
      default: fail($sformatf("unknown scenario %s", scenario));
    endcase
    $display("xprop %s: %0d cycles checked, VDD_ST off %0d (with request %0d), clamps open %0d, tiles on %0d",
             scenario, cycles, rail_off_cycles, rail_off_request_cycles, clamp_open_cycles, tiles_on_cycles);
    $display("xprop %s: pmic %0d up, %0d down, %0d lost", scenario, u_pmic.ups, u_pmic.downs, u_pmic.losses);
    foreach (errors_of_kind[kind]) begin
      $display("xprop %s: %0d times %s", scenario, errors_of_kind[kind], kind);
    end
    if (error_count > 0) begin
      $error("xprop %s: FAIL, %0d errors", scenario, error_count);
    end else begin
      $display("xprop %s: PASS", scenario);
    end
    $finish;
  end

endmodule
