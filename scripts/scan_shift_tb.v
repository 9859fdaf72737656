`timescale 1ns/1ps
// Scan shift through every chain of the stitched netlist, for Icarus
module scan_shift_tb;

    // Written by scan_shift.sh from the chain file: CHAINS and SHIFT_CYCLES
    // here, the tasks set_lengths and check_flops at the end
    `include "scan_chains.vh"

    // Shift mode: both clocks at 100 MHz, scan_enable and test_mode high
    reg clk = 1'b0;

    always #5 clk = ~clk;

    // clk_fab is clk in the first shift and trails it by 3 ns in the second,
    // so that a reset change can fall near an edge of one clock alone.
    reg  fab_late = 1'b0;
    reg  clk_late = 1'b0;
    wire clk_fab = fab_late ? clk_late : clk;

    always @(clk)
        clk_late <= #3 clk;

    // Reset ports, high in the first shift and toggled in the second
    reg rst_core_n = 1'b1;
    reg rst_fab_n = 1'b1;

    reg  [17:0]  scan_in = 18'd0;
    wire [17:0]  scan_out;
    wire [319:0] dram_write_out;
    wire [127:0] image_out_data;
    wire         image_out_valid;
    wire         image_out_last;
    wire [1:0]   image_out_tag;
    wire         ahb_hreadyout;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hresp;
    wire [63:0]  result_tdata;
    wire         result_tvalid;
    wire         result_tlast;
    wire         irq;

    balalaika_tgr dut (
        .clk_core(clk),
        .clk_fab(clk_fab),
        .rst_core_n(rst_core_n),
        .rst_fab_n(rst_fab_n),
        .dram_write_in(320'd0),
        .dram_write_out(dram_write_out),
        .image_in_data(128'd0),
        .image_in_valid(1'b0),
        .image_in_last(1'b0),
        .image_in_tag(2'd0),
        .image_out_data(image_out_data),
        .image_out_valid(image_out_valid),
        .image_out_last(image_out_last),
        .image_out_tag(image_out_tag),
        .ahb_hsel(1'b0),
        .ahb_haddr(12'd0),
        .ahb_htrans(2'd0),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'd2),
        .ahb_hwdata(32'd0),
        .ahb_hready(1'b1),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .result_tdata(result_tdata),
        .result_tvalid(result_tvalid),
        .result_tlast(result_tlast),
        .result_tready(1'b1),
        .irq(irq),
        .scan_enable(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Patterns
    // Each chain gets its own pseudo-random sequence, so that a chain that is
    // too long, too short or joined to another shows at its output. The
    // second shift goes on with the same sequence.
    integer chain_length [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][0:2*SHIFT_CYCLES-1];
    integer chain;
    integer cycle;
    reg [31:0] lfsr;

    initial begin
        set_lengths;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr = 32'h1234_5679 + 32'h9E37_79B9 * chain;
            for (cycle = 0; cycle < 2 * SHIFT_CYCLES; cycle = cycle + 1) begin
                pattern[chain][cycle] = lfsr[0];
                lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'hA300_0000 : lfsr >> 1;
            end
        end
    end

    // Shift
    integer failures = 0;
    integer compared = 0;
    integer flops_checked = 0;
    integer chain_failures [0:CHAINS-1];
    integer shift_failures;
    integer core_changes = 0;
    integer fab_changes = 0;
    reg     under_reset = 1'b0;
    reg     expected;

    // After posedge n, flop k of a chain (0 next to scan_in) holds the bit
    // that entered k + 1 edges earlier, inverted k + 1 times.
    task check_flop;
        input integer flop_chain;
        input integer position;
        input value;
        begin
            flops_checked = flops_checked + 1;
            expected = pattern[flop_chain][cycle - 1 - position] ^ ((position + 1) % 2);
            if (value !== expected) begin
                failures = failures + 1;
                chain_failures[flop_chain] = chain_failures[flop_chain] + 1;
                if (chain_failures[flop_chain] <= 3 && !under_reset)
                    $display("SCAN FAIL: chain %0d flop %0d holds %b after edge %0d, expected %b",
                             flop_chain, position, value, cycle, expected);
                if (chain_failures[flop_chain] <= 3 && under_reset)
                    $display("SCAN FAIL: under reset, chain %0d flop %0d holds %b after edge %0d, expected %b",
                             flop_chain, position, value, cycle, expected);
            end
        end
    endtask

    initial begin
        #0.001;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_failures[chain] = 0;
            scan_in[chain] = pattern[chain][0];
        end

        // After posedge n, scan_out shows the bit that entered n - length
        // edges earlier, inverted once per flop. Every flop of the chain file
        // is checked in its stated place over the last 16 edges, which tells
        // apart any two places in the pseudo-random sequence.
        for (cycle = 1; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    compared = compared + 1;
                    expected = pattern[chain][cycle - chain_length[chain]] ^ (chain_length[chain] % 2);
                    if (scan_out[chain] !== expected) begin
                        failures = failures + 1;
                        chain_failures[chain] = chain_failures[chain] + 1;
                        if (chain_failures[chain] <= 3)
                            $display("SCAN FAIL: chain %0d, edge %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            if (cycle >= SHIFT_CYCLES - 16)
                check_flops;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("SCAN chain %0d: %0d flops, %0d %s", chain, chain_length[chain], chain_failures[chain],
                     chain_failures[chain] == 0 ? "errors" : "errors FAIL");
        if (failures == 0)
            $display("SCAN PASS: %0d chains, %0d output bits and %0d flop states checked over %0d shift cycles",
                     CHAINS, compared, flops_checked, SHIFT_CYCLES);
        else
            $display("SCAN FAIL: %0d errors", failures);

        // Shift under reset
        // The shift goes on without a break while the reset schedule below
        // runs. Every output bit and, over the last 16 edges, every flop must
        // still show the sequence.
        shift_failures = failures;
        failures = 0;
        compared = 0;
        flops_checked = 0;
        under_reset = 1'b1;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            chain_failures[chain] = 0;
        for (cycle = SHIFT_CYCLES; cycle < 2 * SHIFT_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                compared = compared + 1;
                expected = pattern[chain][cycle - chain_length[chain]] ^ (chain_length[chain] % 2);
                if (scan_out[chain] !== expected) begin
                    failures = failures + 1;
                    chain_failures[chain] = chain_failures[chain] + 1;
                    if (chain_failures[chain] <= 3)
                        $display("SCAN FAIL: under reset, chain %0d, bit %0d of its sequence: scan_out %b after edge %0d, expected %b",
                                 chain, cycle - chain_length[chain], scan_out[chain], cycle, expected);
                end
            end
            if (cycle >= 2 * SHIFT_CYCLES - 16)
                check_flops;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("SCAN chain %0d under reset: %0d flops, %0d %s", chain, chain_length[chain],
                     chain_failures[chain], chain_failures[chain] == 0 ? "errors" : "errors FAIL");
        if (failures == 0 && shift_failures == 0)
            $display("SCAN PASS: under reset, %0d chains, %0d output bits and %0d flop states checked over %0d shift cycles with %0d changes of rst_core_n and %0d of rst_fab_n",
                     CHAINS, compared, flops_checked, SHIFT_CYCLES, core_changes, fab_changes);
        else
            $display("SCAN FAIL: %0d errors without reset, %0d under reset", shift_failures, failures);
        $finish;
    end

    // Reset schedule
    // Each change is placed at an offset in ps from a rising edge of clk_core
    // or clk_fab in the second shift: on the edge, a few ps either side of
    // it, at 10 ps where the flop outputs change, 1 ns away, or on the
    // falling edge where scan_in changes. Both ports are driven against both
    // clocks, alone and overlapping.
    localparam CHANGES = 512;
    integer change_time [0:CHANGES-1];
    integer change_port [0:CHANGES-1];
    reg     change_value [0:CHANGES-1];
    integer change_count = 0;

    always @(rst_core_n)
        if (under_reset)
            core_changes = core_changes + 1;

    always @(rst_fab_n)
        if (under_reset)
            fab_changes = fab_changes + 1;

    function integer offset_ps;
        input integer index;
        begin
            case (index)
                0: offset_ps = -1000;
                1: offset_ps = -20;
                2: offset_ps = -5;
                3: offset_ps = -1;
                4: offset_ps = 0;
                5: offset_ps = 1;
                6: offset_ps = 5;
                7: offset_ps = 10;
                8: offset_ps = 20;
                9: offset_ps = 1000;
                default: offset_ps = 5000;
            endcase
        end
    endfunction

    // Port 0 is rst_core_n and 1 rst_fab_n, clock 0 is clk_core and 1 clk_fab,
    // and edge_number counts rising edges from the start of the first shift.
    task add_change;
        input integer port;
        input integer clock;
        input integer edge_number;
        input integer offset;
        input value;
        begin
            change_time[change_count] = (10 * edge_number - 5) * 1000 + 3000 * clock + offset;
            change_port[change_count] = port;
            change_value[change_count] = value;
            change_count = change_count + 1;
        end
    endtask

    task add_pulse;
        input integer port;
        input integer clock;
        input integer assert_edge;
        input integer assert_offset;
        input integer release_edge;
        input integer release_offset;
        begin
            add_change(port, clock, assert_edge, assert_offset, 1'b0);
            add_change(port, clock, release_edge, release_offset, 1'b1);
        end
    endtask

    integer first;
    integer clock;
    integer index;
    integer slot;
    integer port;
    integer later;
    integer swap_time;
    integer swap_port;
    reg     swap_value;

    initial begin
        first = SHIFT_CYCLES;
        if (SHIFT_CYCLES < 320) begin
            $display("SCAN FAIL: %0d shift cycles leave no room for the reset schedule", SHIFT_CYCLES);
            $finish;
        end

        // Two-cycle pulses at every offset, rst_fab_n one cycle behind rst_core_n
        for (clock = 0; clock < 2; clock = clock + 1) begin
            for (index = 0; index < 11; index = index + 1) begin
                slot = first + 8 + 6 * (11 * clock + index);
                add_pulse(0, clock, slot, offset_ps(index), slot + 2, offset_ps(10 - index));
                add_pulse(1, clock, slot + 1, offset_ps(10 - index), slot + 3, offset_ps(index));
            end
        end

        // Pulses of 1 and 2 ps on and across an edge
        for (clock = 0; clock < 2; clock = clock + 1) begin
            for (port = 0; port < 2; port = port + 1) begin
                slot = first + 150 + 8 * (2 * clock + port);
                add_pulse(port, clock, slot, -1, slot, 1);
                add_pulse(port, clock, slot + 2, 0, slot + 2, 1);
                add_pulse(port, clock, slot + 4, -1, slot + 4, 0);
            end
        end

        // Both held for 60 cycles
        add_pulse(0, 0, first + 190, 0, first + 250, 0);
        add_pulse(1, 1, first + 195, 0, first + 255, 0);

        // A change on every edge, and in the last 24 cycles, which hold the
        // flop check, at -5, 0 and 5 ps in turn
        for (slot = first + 270; slot < first + 290; slot = slot + 1) begin
            add_change(0, 0, slot, 0, slot % 2);
            add_change(1, 1, slot, 0, slot % 2);
        end
        for (slot = 2 * SHIFT_CYCLES - 24; slot < 2 * SHIFT_CYCLES; slot = slot + 1) begin
            add_change(0, 0, slot, 5 * (slot % 3) - 5, slot % 2);
            add_change(1, 1, slot, 5 * (slot % 3) - 5, slot % 2);
        end

        // Order by time
        for (index = 1; index < change_count; index = index + 1) begin
            later = index;
            while (later > 0 && change_time[later - 1] > change_time[later]) begin
                swap_time = change_time[later];
                swap_port = change_port[later];
                swap_value = change_value[later];
                change_time[later] = change_time[later - 1];
                change_port[later] = change_port[later - 1];
                change_value[later] = change_value[later - 1];
                change_time[later - 1] = swap_time;
                change_port[later - 1] = swap_port;
                change_value[later - 1] = swap_value;
                later = later - 1;
            end
        end

        // clk_fab moves while both clocks are low, 1 ns before clk rises.
        #(10 * SHIFT_CYCLES - 6);
        fab_late = 1'b1;

        for (index = 0; index < change_count; index = index + 1) begin
            #(change_time[index] / 1000.0 - $realtime);
            if (change_port[index] == 0)
                rst_core_n = change_value[index];
            else
                rst_fab_n = change_value[index];
        end
    end

    `include "scan_flops.vh"

endmodule
