// Four-state start of the layout netlist: no control output stays unknown once every reset has acted
`timescale 1ns/1ps

module reset_check_tb;

  // Clocks, half periods in ns
  localparam real CORE_HALF = 0.4705;
  localparam real RX_HALF = 2.034;
  localparam real HCLK_HALF = 2.0;

  // Reset held this long, and outputs checked from this time on
  localparam real RESET_TIME = 200.0;
  localparam real CHECK_FROM = 100.0;

  // Registers
  localparam logic [31:0] ID_VALUE = 32'h4846_4D03;

  // Ports
  logic [7:0] rx_clk;
  logic [7:0] rx_rst_n;
  logic [39:0] rx_data [8];
  logic core_clk;
  logic core_rst_n;
  logic odu_valid;
  logic [2:0] odu_lane;
  logic [127:0] odu_data;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [263:0] pt_in;
  logic [263:0] pt_out;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  hilo_fhm dut (
      .rx_clk_0  (rx_clk[0]), .rx_rst_n_0(rx_rst_n[0]), .rx_data_0(rx_data[0]),
      .rx_clk_1  (rx_clk[1]), .rx_rst_n_1(rx_rst_n[1]), .rx_data_1(rx_data[1]),
      .rx_clk_2  (rx_clk[2]), .rx_rst_n_2(rx_rst_n[2]), .rx_data_2(rx_data[2]),
      .rx_clk_3  (rx_clk[3]), .rx_rst_n_3(rx_rst_n[3]), .rx_data_3(rx_data[3]),
      .rx_clk_4  (rx_clk[4]), .rx_rst_n_4(rx_rst_n[4]), .rx_data_4(rx_data[4]),
      .rx_clk_5  (rx_clk[5]), .rx_rst_n_5(rx_rst_n[5]), .rx_data_5(rx_data[5]),
      .rx_clk_6  (rx_clk[6]), .rx_rst_n_6(rx_rst_n[6]), .rx_data_6(rx_data[6]),
      .rx_clk_7  (rx_clk[7]), .rx_rst_n_7(rx_rst_n[7]), .rx_data_7(rx_data[7]),
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .odu_valid (odu_valid),
      .odu_lane  (odu_lane),
      .odu_data  (odu_data),
      .scan_clk  (scan_clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .pt_in     (pt_in),
      .pt_out    (pt_out),
      .hclk      (hclk),
      .hresetn   (hresetn),
      .hsel      (hsel),
      .haddr     (haddr),
      .htrans    (htrans),
      .hwrite    (hwrite),
      .hsize     (hsize),
      .hburst    (hburst),
      .hprot     (hprot),
      .hmastlock (hmastlock),
      .hready    (hready),
      .hwdata    (hwdata),
      .hrdata    (hrdata),
      .hreadyout (hreadyout),
      .hresp     (hresp),
      .irq       (irq)
  );

  assign hready = hreadyout;

  int errors = 0;

  // Clocks at unrelated phases
  initial begin
    core_clk = 0;
    #0.13;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    hclk = 0;
    #0.71;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      rx_clk[lane] = 0;
      #(0.29 + 0.47 * lane);
      forever #(RX_HALF) rx_clk[lane] = ~rx_clk[lane];
    end

    always @(posedge rx_clk[lane])
      rx_data[lane] <= {$urandom(), $urandom()};
  end

  always @(posedge core_clk)
    for (int bit_index = 0; bit_index < 264; bit_index += 8)
      pt_in[bit_index +: 8] <= 8'($urandom());

  // Unknown control outputs, reported once each
  bit checking = 0;
  string reported [$];

  task automatic unknown(input string name, input string value);
    foreach (reported[index])
      if (reported[index] == name)
        return;
    reported.push_back(name);
    errors++;
    $display("FAIL at %0.1f ns: %s unknown (%s)", $realtime, name, value);
  endtask

  always @(posedge core_clk)
    if (checking) begin
      if ($isunknown(odu_valid))
        unknown("odu_valid", $sformatf("%b", odu_valid));
      if ($isunknown(odu_lane))
        unknown("odu_lane", $sformatf("%b", odu_lane));
    end

  always @(posedge hclk)
    if (checking) begin
      if ($isunknown(hreadyout))
        unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))
        unknown("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq))
        unknown("irq", $sformatf("%b", irq));
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if ($isunknown(scan_out[bit_index]))
          unknown($sformatf("scan_out[%0d]", bit_index), $sformatf("%b", scan_out[bit_index]));
    end

  // Bus master
  task automatic bus_wait_ready(output logic [31:0] data, output logic error);
    logic ready;
    do begin
      #(HCLK_HALF - 0.1);
      ready = hready;
      data = hrdata;
      error = hresp;
      @(negedge hclk);
    end while (ready === 1'b0);
    if (ready !== 1'b1)
      unknown("hreadyout in a transfer", $sformatf("%b", ready));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 0;
    hsize = 3'd2;
    bus_wait_ready(data, error);
    hsel = 0;
    htrans = 2'b00;
    bus_wait_ready(data, error);
    if ($isunknown(data))
      unknown($sformatf("hrdata of 0x%03h", address), $sformatf("%h", data));
    if (error !== 1'b0)
      unknown($sformatf("hresp of 0x%03h", address), $sformatf("%b", error));
  endtask

  // Outputs that carry data
  function automatic int unknown_bits(input logic [263:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // Sequence
  initial begin
    logic [31:0] data;
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    rx_rst_n = '0;
    hresetn = 0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = '0;
    pt_in = '0;
    for (int lane = 0; lane < 8; lane++)
      rx_data[lane] = '0;

    // Outputs settle while the reset is held
    #(CHECK_FROM);
    checking = 1;
    #(RESET_TIME - CHECK_FROM);
    core_rst_n = 1;
    #1.3;
    rx_rst_n = '1;
    @(posedge hclk) hresetn <= 1;
    repeat (60) @(posedge hclk);

    // Every register read back known
    bus_read(12'h000, data);
    if (data !== ID_VALUE) begin
      errors++;
      $display("FAIL at %0.1f ns: ID reads 0x%08h", $realtime, data);
    end
    for (int address = 'h004; address <= 'h018; address += 4)
      bus_read(address[11:0], data);
    for (int lane = 0; lane < 8; lane++)
      bus_read(12'h020 + lane * 4, data);
    for (int lane = 0; lane < 8; lane++)
      for (int offset = 0; offset < 12; offset += 4)
        bus_read(12'h100 + lane * 16 + offset, data);
    repeat (100) @(posedge hclk);

    $display("data outputs odu_data and pt_out are not checked and may stay unknown until data arrives");
    $display("data outputs at the end: odu_data %0d of 128 bits unknown, pt_out %0d of 264 bits unknown",
             unknown_bits(264'(odu_data), 128), unknown_bits(pt_out, 264));
    if (errors == 0)
      $display("RESET PASS: odu_valid, odu_lane, hreadyout, hresp, irq, scan_out and every register read known");
    else
      $fatal(1, "RESET FAIL: %0d control outputs unknown after reset", errors);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
