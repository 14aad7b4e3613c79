include = ["signoff/lhotse_hme.limits.toml", "signoff/lhotse_hme.power.toml"]
design = "design.json"

# The final netlist has about 225,000 cells, so its compile and simulations get three times the usual time-outs.
patience = 3

[files]
synth = "build/flow/results/asap7/lhotse_hme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lhotse_hme/base/6_final.odb"
gds = "build/flow/results/asap7/lhotse_hme/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode holds the synchronized reset inactive, so rst_n reaches only the synchronizer's flops"

# SCAN
# The scan flops' SE and SI pins and the chain ends on scan_in and scan_out are connected in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the clock tree and its balancing, by clock group and then by place; the RTL ties scan_out low"

# POWER
# The workload's bench run prints the span in which the pipeline is full and every unit repeats one interval's work.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_cfg_data[21]", "m_cfg_data[22]", "m_cfg_data[23]"]
reason = "a readback word carries register bits 23 to 0, and no register has a field above bit 20, so these bits are always 0"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# BUMP CELLS
# Written by flow/bump.py: a 16 um M9 pad each, with no devices.
[[macro]]
name = "hme_bump_vdd"
lef = "build/flow/bump/hme_bump.lef"
gds = "build/flow/bump/hme_bump.gds"

[[macro]]
name = "hme_bump_vss"
lef = "build/flow/bump/hme_bump.lef"
gds = "build/flow/bump/hme_bump.gds"

# HAND-OFF VIEWS
# make signoff builds these into build/handoff before this run. The IR report in handoff/ir is left out,
# because make ir-maps computes it from this run's own power table (build/signoff/full/power/instances.tsv),
# so it can only be rebuilt after the comparison.
[[rebuilt]]
committed = "handoff/lef/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "handoff/lib/*.lib"
built = "build/handoff/lib/*.lib"

[[rebuilt]]
committed = "handoff/sdc/*.sdc"
built = "build/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "handoff/bumps/*.csv"
built = "build/handoff/bumps/*.csv"

[[rebuilt]]
committed = "handoff/pins/*.csv"
built = "build/handoff/pins/*.csv"

# FAULTS
# The left neighbor's vector is the loop from S3 of one block to S3 of the next, and the centers case
# has blocks that this center wins.
[[fault]]
name = "left_vector_two_back"
patch = "signoff/faults/left_vector_two_back.patch"
fails = "bench:run/test=check,case=centers"

# Every result must leave exactly L = 312 cycles after beat 16.
[[fault]]
name = "result_one_cycle_late"
patch = "signoff/faults/result_one_cycle_late.patch"
fails = "bench:run/test=workload,case=workload"

# Strip writes must keep off the F banks during region loads, and a late busy flag lets them collide.
[[fault]]
name = "full_write_on_read"
patch = "signoff/faults/full_write_on_read.patch"
fails = "bench:run/test=workload,case=workload"

# The winner's region buffer must be loaded last, after its rows have gone to the SATD stage.
[[fault]]
name = "region_buffer_rotation"
patch = "signoff/faults/region_buffer_rotation.patch"
fails = "bench:run/test=workload,case=workload"
