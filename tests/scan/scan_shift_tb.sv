// Scan shift through every chain of the layout netlist, then a functional reset
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Clocks, half periods in ns
  localparam real CORE_HALF = 0.4705;
  localparam real RX_HALF = 2.034;
  localparam real HCLK_HALF = 2.0;
  localparam real SCAN_HALF = 5.0;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_GROUP_MODE = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_BUILDOUT_0 = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4846_4D03;

  function automatic int longest_chain();
    int length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > length)
        length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // Every chain is checked over at least this many bits.
  localparam int CHECKED_BITS = 256;
  localparam int SHIFT_CYCLES = longest_chain() + CHECKED_BITS;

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

  // One slave on the bus
  assign hready = hreadyout;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  // Functional clocks, running throughout at unrelated phases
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

  // Shift
  logic [31:0] pattern_in [SHIFT_CYCLES];
  logic [31:0] pattern_out [SHIFT_CYCLES];

  task automatic shift_chains();
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_in = $urandom();
      pattern_in[cycle] = scan_in;
      #(SCAN_HALF) scan_clk = 1;
      #(SCAN_HALF) scan_clk = 0;
      pattern_out[cycle] = scan_out;
    end
  endtask

  // Each stage inverts (the scan flop has only QN), so a chain of odd length gives its pattern back inverted.
  function automatic int wrong_bits(input int chain, input int length, input bit invert);
    int count = 0;
    for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++)
      if (pattern_out[cycle][CHAIN_OUTPUT[chain]] !== (pattern_in[cycle - length + 1][CHAIN_INPUT[chain]] ^ invert))
        count++;
    return count;
  endfunction

  task automatic check_chains();
    int ones = 0;
    int state_bits = 0;

    // The first bits out are the random state the flops started from.
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int cycle = 0; cycle < CHAIN_LENGTH[chain] - 1; cycle++) begin
        ones += int'(pattern_out[cycle][CHAIN_OUTPUT[chain]] === 1'b1);
        state_bits++;
      end
    $display("start state shifted out: %0d ones in %0d bits", ones, state_bits);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int wrong = wrong_bits(chain, length, length % 2 == 1);
      if (wrong == 0) begin
        $display("chain %2d: %0d flops, %0d bits back from scan_out[%0d]", chain, length,
                 SHIFT_CYCLES - length + 1, CHAIN_OUTPUT[chain]);
        continue;
      end

      // What the chain does instead
      begin
        string seen = "no delay or polarity of the pattern";
        for (int delay = 1; delay <= SHIFT_CYCLES - CHECKED_BITS; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (wrong_bits(chain, delay, invert[0]) == 0)
              seen = $sformatf("the pattern after %0d flops%s", delay, invert ? ", inverted" : "");
        fail($sformatf("chain %0d (%0d flops): %0d of %0d bits wrong at scan_out[%0d], which gives %s", chain, length,
                       wrong, SHIFT_CYCLES - length + 1, CHAIN_OUTPUT[chain], seen));
      end
    end
  endtask

  // Bus master
  bit bus_busy = 0;

  task automatic bus_wait_ready(output logic [31:0] data, output logic error);
    logic ready;
    do begin
      #(HCLK_HALF - 0.1);
      ready = hready;
      data = hrdata;
      error = hresp;
      @(negedge hclk);
    end while (ready !== 1'b1);
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, inout logic [31:0] data,
                              output logic error);
    logic [31:0] read_data;
    bus_busy = 1;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    bus_wait_ready(read_data, error);
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    bus_wait_ready(read_data, error);
    if (!write)
      data = read_data;
    bus_busy = 0;
  endtask

  task automatic bus_read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    bus_transfer(0, address, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h (error %b), expected 0x%08h", address, data, error, expected));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data = value;
    logic error;
    bus_transfer(1, address, data, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%03h answered with an error", address));
  endtask

  // Idle outputs after the reset
  bit watching = 0;

  always @(posedge core_clk)
    if (watching && odu_valid !== 1'b0)
      fail("odu_valid high after the reset with every lane disabled");

  always @(posedge hclk)
    if (watching && !bus_busy && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("idle bus: hreadyout %b, hresp %b", hreadyout, hresp));

  always @(posedge hclk)
    if (watching && irq !== 1'b0)
      fail("irq high after the reset");

  // Sequence
  initial begin
    scan_clk = 0;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;
    core_rst_n = 1;
    rx_rst_n = '1;
    hresetn = 1;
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

    #(4 * SCAN_HALF);
    shift_chains();
    check_chains();

    // Functional mode with every clock running, then every domain reset
    scan_en = 0;
    #(3 * CORE_HALF);
    test_mode = 0;
    #20;
    core_rst_n = 0;
    rx_rst_n = '0;
    hresetn = 0;
    #100;
    core_rst_n = 1;
    rx_rst_n = '1;
    @(posedge hclk) hresetn <= 1;
    repeat (40) @(posedge hclk);
    watching = 1;

    // Register traffic
    bus_read_expect(ADDR_ID, ID_VALUE);
    bus_read_expect(ADDR_LANE_ENABLE, 32'h0);
    bus_read_expect(ADDR_GROUP_MODE, 32'h0);
    bus_read_expect(ADDR_IRQ_ENABLE, 32'h0);
    bus_read_expect(ADDR_BUILDOUT_0, 32'h0);
    bus_write(ADDR_BUILDOUT_0, 32'h0000_0A5C);
    bus_read_expect(ADDR_BUILDOUT_0, 32'h0000_0A5C);
    repeat (200) @(posedge hclk);

    if (errors == 0)
      $display("SCAN PASS: %0d chains shifted, reset and registers after scan correct", CHAIN_COUNT);
    else
      $fatal(1, "SCAN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
