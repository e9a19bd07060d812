"""Copy of dsg_merge for the slot proof: clock gates as register enables, and state brought out to ports."""

import re
import sys

source, name, target = sys.argv[1:4]
text = open(source).read()
text = text.replace("module dsg_merge #(", f"module {name} #(", 1)

# Each clock gate becomes the enable of the registers on its gated clock.
# scan_en is held low in the proof, so the test enable drops out.
gate = re.compile(r"\n *dsg_clock_gate \w+ \(\n\s*\.clk\s*\(clk\),\n\s*\.enable\s*\((.*)\),\n"
                  r"\s*\.test_enable\s*\(scan_en\),\n\s*\.gated_clk\s*\((\w+)\)\n\s*\);\n")
enables = {clock: enable for enable, clock in gate.findall(text)}
assert set(enables) == {"slot_clk", "contrib_clk"}, enables
text = gate.sub("\n", text)
for clock, enable in enables.items():
    block = f"always @(posedge {clock}) begin"
    assert text.count(block) == 1, block
    text = text.replace(block, f"always @(posedge clk) if ({enable}) begin")
    text = re.sub(rf"\n\s*wire\s+{clock};", "\n", text)

ports = """    output            work_pending,
    output [2111:0]   formal_entries,
    output [128:0]    formal_control,
    output            formal_take,
    output [3:0]      formal_write_pointer,
    output [3:0]      formal_read_pointer,
    output [4:0]      formal_count
);"""
text = text.replace("    output            work_pending\n);", ports, 1)

probes = """
    // State for the proof
    genvar formal_index;
    generate
        for (formal_index = 0; formal_index < 4 * DEPTH; formal_index = formal_index + 1) begin : g_formal
            assign formal_entries[33 * formal_index +: 33] = entries[formal_index];
        end
    endgenerate

    assign formal_control = {credit_return, round_robin, room, contrib_valid, contrib_data, period_pending, tile_done,
                             write_pointer[0], write_pointer[1], write_pointer[2], write_pointer[3],
                             read_pointer[0], read_pointer[1], read_pointer[2], read_pointer[3],
                             count[0], count[1], count[2], count[3],
                             reserved[0], reserved[1], reserved[2], reserved[3],
                             credit[0], credit[1], credit[2], credit[3]};
    assign formal_take = g_bank[2].g_slot[15].take0 || g_bank[2].g_slot[15].take1;
    assign formal_write_pointer = write_pointer[2];
    assign formal_read_pointer = read_pointer[2];
    assign formal_count = count[2];
"""
text = text.replace("\nendmodule", probes + "\nendmodule")
open(target, "w").write(text)
