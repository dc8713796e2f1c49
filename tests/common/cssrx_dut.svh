// cssrx ports and instance for the netlist testbenches
// Every input starts idle, with the resets asserted and test mode off.

logic        clk_adc = 1'b0;
logic        rst_adc_n = 1'b0;
logic        adc_valid = 1'b0;
logic        adc_rate = 1'b0;
logic [11:0] adc_i = 12'h0;
logic [11:0] adc_q = 12'h0;
logic        clk_core_rng = 1'b0;
logic        clk_core_dat = 1'b0;
logic        rst_core_n = 1'b0;
logic        mode_data = 1'b0;
logic        clk_tx = 1'b0;
logic        rst_tx_n = 1'b0;
logic [95:0] tx_din = 96'h0;
wire  [95:0] tx_dout;
logic        hclk = 1'b0;
logic        hresetn = 1'b0;
logic        hsel = 1'b0;
logic [15:0] haddr = 16'h0;
logic [1:0]  htrans = 2'b00;
logic        hwrite = 1'b0;
logic [2:0]  hsize = 3'd2;
logic [31:0] hwdata = 32'h0;
wire         hreadyout;
wire         hresp;
wire  [31:0] hrdata;
wire         irq;
wire  [31:0] pay_data;
wire         pay_valid;
wire         pay_last;
logic        pay_ready = 1'b0;
logic        tck = 1'b0;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [7:0]  scan_in = 8'h0;
wire  [7:0]  scan_out;

cssrx dut (
    .clk_adc     (clk_adc),
    .rst_adc_n   (rst_adc_n),
    .adc_valid   (adc_valid),
    .adc_rate    (adc_rate),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .clk_core_rng(clk_core_rng),
    .clk_core_dat(clk_core_dat),
    .rst_core_n  (rst_core_n),
    .mode_data   (mode_data),
    .clk_tx      (clk_tx),
    .rst_tx_n    (rst_tx_n),
    .tx_din      (tx_din),
    .tx_dout     (tx_dout),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .pay_data    (pay_data),
    .pay_valid   (pay_valid),
    .pay_last    (pay_last),
    .pay_ready   (pay_ready),
    .tck         (tck),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

// Port resets released one after another with random gaps, hresetn just after a rising hclk
// edge as AMBA requires
task automatic release_resets(input realtime gap);
    rst_core_n = 1'b1;
    #(random_ns(0.0, gap));
    rst_adc_n = 1'b1;
    #(random_ns(0.0, gap));
    rst_tx_n = 1'b1;
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
endtask

// AHB-Lite
// Every transfer starts on a falling hclk edge with the bus idle. The slave's outputs are read at
// falling edges, half a cycle clear of the rising edge at which they change.
localparam int AHB_WAIT_LIMIT = 1000;

task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
        @(negedge hclk);
        waits++;
    end
    completed = waits < AHB_WAIT_LIMIT;
    read_data = hrdata;
endtask
