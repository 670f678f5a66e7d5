# Orchha-MARB marb_1g_eco, the top-level ECO of marb_1g: cam2 and cam3 on the
# north edge west of the notch, and the downstream budget at 50% of the
# 1,000 ps period
include = "signoff/marb_1g_eco.limits.toml"
# The timing audit of a mode at SS reads every port's paths on its own, which
# takes close to an hour on this block, past the command's default time-out.
patience = 2
design = "design_1g.json"

[files]
synth = "build/marb_1g/flow/synth/marb.v"
def = "build/marb_1g/eco/orfs/results/asap7/marb/eco/6_final.def"
gds = "build/marb_1g/eco/orfs/results/asap7/marb/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marb_1g_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marb_1g_shift.sdc"]

# The ECO starts from marb_1g's routed layout. The supply-only layers keep every
# wire and via, and the clock tree, logic and outline stay as they were.
[frozen]
start = "build/marb_1g/flow/def/6_final.def"
keep = ["clock_tree", "logic", "outline", "pin_order", "pins"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "cam2_*", "cam3_*", "dsp0_araddr[0]",
    "u_port_cam2.ar_push_req*", "u_port_cam2.aw_push_req*", "u_port_cam2.w_in_beat*",
    "u_port_cam2.fill_q*", "u_port_cam2.bid*", "u_port_cam2.bresp*",
    "u_port_cam3.ar_push_req*", "u_port_cam3.aw_push_req*", "u_port_cam3.w_in_beat*",
    "u_port_cam3.fill_q*", "u_port_cam3.bid*", "u_port_cam3.bresp*",
    "u_rob_cam2.stage[0]*", "u_rob_cam3.stage[0]*",
]
reason = "the ECO moves the cam2 and cam3 pins to the north edge west of the notch, so dsp0_araddr[0] at the notch corner now follows a cam3 pin along the outline, and it moves their boundary registers (the request, W, fill and B input and output registers of each port and the R output stage of each reorder buffer) onto the spare clock leaves there"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/cells/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Ports that the interface leaves constant or unread
[[allow]]
what = "constant_output"
names = ["dn_arlen[3]", "dn_arlen[4]", "dn_arlen[5]", "dn_arlen[6]", "dn_arlen[7]",
         "dn_awlen[3]", "dn_awlen[4]", "dn_awlen[5]", "dn_awlen[6]", "dn_awlen[7]"]
reason = "bursts are at most 8 beats, so the downstream lengths are {5'b0, len[2:0]} (interface document, section Downstream port)"

[[allow]]
what = "unread_input"
names = ["*_arlen[3]", "*_arlen[4]", "*_arlen[5]", "*_arlen[6]", "*_arlen[7]",
         "*_awlen[3]", "*_awlen[4]", "*_awlen[5]", "*_awlen[6]", "*_awlen[7]"]
reason = "bursts are at most 8 beats and the block ignores len[7:3] of every slave port (interface document, section Slave ports)"

[[allow]]
what = "unread_input"
names = ["dn_rid[4]", "dn_rid[5]"]
reason = "the block issues ARID {port, 2'b00, slot}, so the NoC returns these two bits as 0 (interface document, section Downstream port)"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_regs.acknowledge", "u_cfg.u_station.request"]
reason = "the configuration handshake's request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_station.frame"]
to = ["u_cfg.u_regs.address_q", "u_cfg.u_regs.data_q", "u_cfg.u_regs.write_q"]
reason = "address, data and direction held by the ring station while its request is high, taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_regs.acknowledge_data", "u_cfg.u_regs.acknowledge_error"]
to = ["u_cfg.u_station.frame"]
reason = "read data and status held by the registers while the acknowledge is high, taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_cfg.u_ring_reset_sync.stage1", "u_cfg.u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the ring reset pin, asserted asynchronously and released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg.u_ring_reset_sync.stage2", "u_rst_sync.stage2"]
reason = "each domain's synchronized reset, taken into the other domain by a two-flop synchronizer"

# Bumps of the chip, one per rail on a 50 um grid, each on an M9 strap of
# its own rail. A bump's pad covers 16 um of its strap, so it feeds the strap
# at three points 7 um apart. The VDD columns stand over the camera macros,
# VSS sits 12.5 um off VDD in x and 25 um in y, and none lies over the notch.
[power.sources]
VDD = [
    ["M9", 18.58, 11.58], ["M9", 18.58, 18.58], ["M9", 18.58, 25.58],
    ["M9", 68.58, 11.58], ["M9", 68.58, 18.58], ["M9", 68.58, 25.58],
    ["M9", 118.58, 11.58], ["M9", 118.58, 18.58], ["M9", 118.58, 25.58],
    ["M9", 168.58, 11.58], ["M9", 168.58, 18.58], ["M9", 168.58, 25.58],
    ["M9", 18.58, 61.58], ["M9", 18.58, 68.58], ["M9", 18.58, 75.58],
    ["M9", 68.58, 61.58], ["M9", 68.58, 68.58], ["M9", 68.58, 75.58],
    ["M9", 118.58, 61.58], ["M9", 118.58, 68.58], ["M9", 118.58, 75.58],
    ["M9", 168.58, 61.58], ["M9", 168.58, 68.58], ["M9", 168.58, 75.58],
    ["M9", 18.58, 111.58], ["M9", 18.58, 118.58], ["M9", 18.58, 125.58],
    ["M9", 68.58, 111.58], ["M9", 68.58, 118.58], ["M9", 68.58, 125.58],
    ["M9", 18.58, 161.58], ["M9", 18.58, 168.58], ["M9", 18.58, 175.58],
    ["M9", 68.58, 161.58], ["M9", 68.58, 168.58], ["M9", 68.58, 175.58],
]
VSS = [
    ["M9", 31.08, 36.58], ["M9", 31.08, 43.58], ["M9", 31.08, 50.58],
    ["M9", 81.08, 36.58], ["M9", 81.08, 43.58], ["M9", 81.08, 50.58],
    ["M9", 131.08, 36.58], ["M9", 131.08, 43.58], ["M9", 131.08, 50.58],
    ["M9", 181.08, 36.58], ["M9", 181.08, 43.58], ["M9", 181.08, 50.58],
    ["M9", 31.08, 86.58], ["M9", 31.08, 93.58], ["M9", 31.08, 100.58],
    ["M9", 81.08, 86.58], ["M9", 81.08, 93.58], ["M9", 81.08, 100.58],
    ["M9", 131.08, 86.58], ["M9", 131.08, 93.58], ["M9", 131.08, 100.58],
    ["M9", 181.08, 86.58], ["M9", 181.08, 93.58], ["M9", 181.08, 100.58],
    ["M9", 31.08, 136.58], ["M9", 31.08, 143.58], ["M9", 31.08, 150.58],
    ["M9", 81.08, 136.58], ["M9", 81.08, 143.58], ["M9", 81.08, 150.58],
    ["M9", 31.08, 186.58], ["M9", 31.08, 193.58], ["M9", 31.08, 200.58],
    ["M9", 81.08, 186.58], ["M9", 81.08, 193.58], ["M9", 81.08, 200.58],
]
