// AHB-Lite master for the cssrx testbench
//
// Every task starts and ends on a falling hclk edge. Outputs are driven there and
// slave outputs are sampled 1 ns later, so both sides see a settled bus at the
// rising edge whatever the scheduling order of the simulator.
`timescale 1ns / 1ps

module cssrx_ahb_master (
    input               hclk,
    input               hready,
    input               hreadyout,
    input               hresp,
    input        [31:0] hrdata,
    output logic        hsel,
    output logic [15:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata
);

    localparam int MAX_WAITS = 4000;

    // Counts of slave misbehaviour seen by the tasks
    int unsigned held_phase_responses = 0;
    int unsigned stuck_transfers = 0;

    initial begin
        hsel   = 1'b0;
        haddr  = 16'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hwdata = 32'h0;
    end

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
    endtask

    task automatic drive_address(input logic write, input logic [15:0] address, input logic [2:0] size);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        hsize  = size;
    endtask

    // Hold the address phase until hready is high at a rising edge
    task automatic address_phase();
        int cycles;
        cycles = 0;
        #1;
        while (hready !== 1'b1 && cycles < MAX_WAITS) begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0)
                held_phase_responses++;
            @(negedge hclk);
            #1;
            cycles++;
        end
        if (cycles >= MAX_WAITS)
            stuck_transfers++;
        @(negedge hclk);
    endtask

    // Data phase of the transfer in flight: waits, first-cycle response and result
    task automatic data_phase(output logic [31:0] rdata, output int waits, output logic error,
                              output logic error_first);
        waits = 0;
        error_first = 1'b0;
        #1;
        while (hreadyout !== 1'b1 && waits < MAX_WAITS) begin
            if (waits == 0)
                error_first = hresp;
            waits++;
            @(negedge hclk);
            #1;
        end
        if (waits >= MAX_WAITS)
            stuck_transfers++;
        rdata = hrdata;
        error = hresp;
        @(negedge hclk);
    endtask

    // One transfer with an idle bus before and after
    task automatic transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output int waits,
                            output logic error, output logic error_first);
        drive_address(write, address, size);
        address_phase();
        drive_idle();
        hwdata = write ? wdata : 32'h0;
        data_phase(rdata, waits, error, error_first);
    endtask

    // Two word writes back to back, the second address phase in the first data phase
    task automatic write_pair(input logic [15:0] address0, input logic [31:0] data0,
                              input logic [15:0] address1, input logic [31:0] data1,
                              output int waits0, output int waits1, output logic error);
        logic [31:0] unused;
        logic        error0;
        logic        error1;
        logic        first;
        drive_address(1'b1, address0, 3'd2);
        address_phase();
        hwdata = data0;
        drive_address(1'b1, address1, 3'd2);
        data_phase(unused, waits0, error0, first);
        drive_idle();
        hwdata = data1;
        data_phase(unused, waits1, error1, first);
        error = error0 | error1;
    endtask

endmodule
