`timescale 1ps/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    // shift clock of 200 MHz on every clock port
    localparam int HALF_PERIOD = 2500;
    localparam int CYCLES = LONGEST + 256;

    logic clock = 1'b0;
    logic [WIDTH-1:0] scan_in = '0;
    wire [WIDTH-1:0] scan_out;
    logic [WIDTH-1:0] history [CYCLES];
    int checks = 0;
    int mismatches = 0;
    int failed_chains = 0;
    int chains = 0;
    bit chain_failed [WIDTH];

    always #HALF_PERIOD clock = ~clock;

    `include "scan_dut.svh"

    // after n rising edges, chain k shows the bit shifted in LENGTH[k] edges earlier
    initial begin
        void'($urandom(20261225));
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            for (int k = 0; k < WIDTH; k++) begin
                if (LENGTH[k] > 0 && cycle >= LENGTH[k]) begin
                    checks++;
                    if (scan_out[k] !== (history[cycle - LENGTH[k]][k] ^ INVERT[k])) begin
                        mismatches++;
                        if (!chain_failed[k]) begin
                            chain_failed[k] = 1'b1;
                            failed_chains++;
                            $display("chain %0d: scan_out is %b after %0d edges, %b expected", k, scan_out[k],
                                     cycle, history[cycle - LENGTH[k]][k] ^ INVERT[k]);
                        end
                    end
                end
            end
            for (int k = 0; k < WIDTH; k++) begin
                scan_in[k] = $urandom() & 1;
            end
            history[cycle] = scan_in;
        end

        for (int k = 0; k < WIDTH; k++) begin
            if (LENGTH[k] > 0) begin
                chains++;
            end
        end
        if (mismatches == 0 && chains > 0) begin
            $display("scan shift simulation: %0d chains, %0d cycles, %0d bits compared PASS", chains, CYCLES, checks);
        end else begin
            $display("scan shift simulation: %0d chains, %0d failed, %0d of %0d bits wrong FAIL", chains,
                     failed_chains, mismatches, checks);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
