module chain_flusher #(
    parameter int CHAINS = 4
) (
    input  logic              scan_clock,
    output logic [CHAINS-1:0] chain_in,
    input  logic [CHAINS-1:0] chain_out
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MARGIN = 128;
    localparam int MAX_CYCLES = 8192;

    int length [CHAINS];
    bit inverted [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    int cycles;

    // lengths from the netlist
    initial begin
        int longest;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "no +length%0d", chain);
            end
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
                value = 0;
            end
            inverted[chain] = value[0];
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "chains of %0d flops are longer than the bench allows", longest);
        end
    end

    // shift
    // Inputs change and outputs are taken just after the falling edge, half
    // a period away from the rising edge that shifts.
    initial begin
        int unsigned state [CHAINS];
        chain_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e3779b9 * (chain + 1);
        end
        @(negedge scan_clock);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                sent[chain][cycle] = state[chain][0];
                chain_in[chain] = state[chain][0];
            end
            @(posedge scan_clock);
            #1;
            @(negedge scan_clock);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle + 1] = chain_out[chain];
            end
        end
        check();
        $finish;
    end

    // A bit applied before rising edge n leaves the chain after edge
    // n + length - 1, so it is seen before edge n + length.
    function automatic int matching_bits(int chain, int delay);
        int count;
        count = 0;
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] === (sent[chain][cycle - delay] ^ inverted[chain])) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic check();
        int failures;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int compared;
            int good;
            int unknown;
            compared = cycles - length[chain];
            good = matching_bits(chain, length[chain]);
            unknown = 0;
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if ($isunknown(seen[chain][cycle])) begin
                    unknown++;
                end
            end
            if (good == compared) begin
                $display("flush chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], compared);
            end else begin
                int found;
                found = -1;
                for (int delay = 1; delay < cycles - 32 && found < 0; delay++) begin
                    if (matching_bits(chain, delay) == cycles - delay) begin
                        found = delay;
                    end
                end
                failures++;
                if (found > 0) begin
                    $display("flush chain %0d: FAIL, pattern came out after %0d cycles, not %0d", chain, found, length[chain]);
                end else begin
                    $display("flush chain %0d: FAIL, %0d of %0d bits wrong (%0d unknown) after %0d cycles",
                             chain, compared - good, compared, unknown, length[chain]);
                end
            end
        end
        if (failures > 0) begin
            $error("scan flush: %0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("scan flush: all %0d chains passed", CHAINS);
        end
    endtask

endmodule
