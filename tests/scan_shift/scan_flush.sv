// Scan flush of every chain, compared bit by bit at the scan outputs
//
// Each chain gets a walking one, then more random bits than the longest chain
// holds, then zeros until every bit has come out. A chain of N flops gives
// back the bit shifted in N edges before, inverted when the flops and
// inverters along it are odd in number. The netlist's trace gives each
// chain's length and inversion, in the file named by +chains=FILE.
`timescale 1ns/1ps

module scan_flush #(
    parameter integer CHAINS = 4
) (
    input                   clock,
    output reg [CHAINS-1:0] scan_in,
    input      [CHAINS-1:0] scan_out
);

    localparam integer ERROR_PRINT_LIMIT = 20;

    reg [31:0] chains [0:CHAINS-1];
    reg [1023:0] chain_file;
    integer lengths [0:CHAINS-1];
    reg parities [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer wrong [0:CHAINS-1];

    integer longest;
    integer walk_length;
    integer stream_length;
    integer cycles;
    integer chain;
    integer cycle;
    integer errors;
    reg expected;

    // Bit of the stream that enters a chain before the given edge
    function stream_bit(input integer chain, input integer index);
        reg [31:0] mix;
        begin
            if (index < walk_length) begin
                stream_bit = (index == 8);
            end else if (index < stream_length) begin
                mix = (chain + 1) * 32'h9E37_79B9 ^ index * 32'h85EB_CA6B;
                mix = mix ^ (mix >> 16);
                mix = mix * 32'h7FEB_352D;
                mix = mix ^ (mix >> 15);
                stream_bit = mix[7];
            end else begin
                stream_bit = 1'b0;
            end
        end
    endfunction

    initial begin
        scan_in = {CHAINS{1'b0}};
        errors = 0;
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $error("SCAN SHIFT FAIL: no +chains=FILE given");
            $finish;
        end
        $readmemh(chain_file, chains);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chains[chain] === 1'bx || chains[chain][30:0] == 0) begin
                $error("SCAN SHIFT FAIL: chain %0d has no length in %0s", chain, chain_file);
                $finish;
            end
            lengths[chain] = chains[chain][30:0];
            parities[chain] = chains[chain][31];
            compared[chain] = 0;
            wrong[chain] = 0;
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        walk_length = longest + 16;
        stream_length = walk_length + longest + 48;
        cycles = stream_length + longest;

        // Inputs change on the falling edge, and outputs are read there too,
        // after the rising edge has shifted the chains.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = stream_bit(chain, cycle);
            end
            @(posedge clock);
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= lengths[chain] - 1) begin
                    expected = stream_bit(chain, cycle - lengths[chain] + 1) ^ parities[chain];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        errors = errors + 1;
                        if (errors <= ERROR_PRINT_LIMIT) begin
                            $display("chain %0d, edge %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
                        end
                    end
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d: %5d flops, %0s, %5d bits compared, %0d wrong", chain, lengths[chain],
                     parities[chain] ? "inverting" : "not inverting", compared[chain], wrong[chain]);
        end
        if (errors != 0) begin
            $error("SCAN SHIFT FAIL: %0d wrong or unknown bits", errors);
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
