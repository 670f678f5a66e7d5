# Orchha-MARB, flat, on ASAP7
include = "signoff/marb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/marb.v"
def = "build/flow/def/6_final.def"
gds = "build/flow/orfs/results/asap7/marb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marb_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/cells/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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

# Bumps of the chip, one per rail on a 50 um grid, on the M9 straps of their
# own rail. VSS sits 25 um off VDD in y. None lies over the notch.
[power.sources]
VDD = [
    ["M9", 18.58, 18.58], ["M9", 18.58, 68.58], ["M9", 18.58, 118.58], ["M9", 18.58, 168.58], ["M9", 18.58, 218.58],
    ["M9", 68.58, 18.58], ["M9", 68.58, 68.58], ["M9", 68.58, 118.58], ["M9", 68.58, 168.58], ["M9", 68.58, 218.58],
    ["M9", 118.58, 18.58], ["M9", 118.58, 68.58],
    ["M9", 168.58, 18.58], ["M9", 168.58, 68.58],
    ["M9", 218.58, 18.58], ["M9", 218.58, 68.58],
]
VSS = [
    ["M9", 6.08, 43.58], ["M9", 6.08, 93.58], ["M9", 6.08, 143.58], ["M9", 6.08, 193.58],
    ["M9", 56.08, 43.58], ["M9", 56.08, 93.58], ["M9", 56.08, 143.58], ["M9", 56.08, 193.58],
    ["M9", 106.08, 43.58], ["M9", 106.08, 93.58], ["M9", 106.08, 143.58], ["M9", 106.08, 193.58],
    ["M9", 156.08, 43.58], ["M9", 156.08, 93.58],
    ["M9", 206.08, 43.58], ["M9", 206.08, 93.58],
]
