include = "signoff/mahaleb_ccd.limits.toml"
name = "mahaleb_ccd-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/mahaleb_ccd/synth.v"
def = "build/eco/mahaleb_ccd/final.def"
gds = "build/eco/mahaleb_ccd/final.gds"

[frozen]
start = "build/mahaleb_ccd/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.3.1 adds the knot fallback count in the metal layers alone, on spare cells of the routed release 1.3 layout"

[[mode]]
name = "func"
sdc = ["build/eco/layout/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1_q", "u_rst_core.stage2_q"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage1_q", "u_rst_apb.stage2_q"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn", "u_rst_apb.stage4_q", "u_rst_core.stage4_q"]
to = ["u_apb.u_sync_core_reset.stage1_q", "u_apb.u_sync_apb_reset.stage1_q"]
reason = "each domain sees the other's reset state, the pin or its own synchronized reset, through a two-flop synchronizer to return its handshakes to idle"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "the test-mode reset bypass; test_mode is held at 0 in the functional mode, where each pin reaches only its reset synchronizer and the other domain's reset-state synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.ack_q", "u_sequencer.commit_waiting", "u_sequencer.events"]
reason = "toggle request and acknowledge of the command channel, commit pending level and sticky event flags, each bit independent"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_kind", "u_apb.xfer_address", "u_apb.xfer_clear", "u_apb.xfer_swath", "u_apb.xfer_tiles_per_row", "u_apb.xfer_score_min", "u_apb.xfer_amp_shift"]
reason = "transfer registers held stable from before the request toggle until its acknowledge; the core samples them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_q"]
reason = "core holding register written before the acknowledge toggle and read by the APB slave only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has writable bits above bit 15"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on select and tracks the setup and access phases itself, so that an access set up during its own reset release is still taken"

[[goal]]
figure = "power_mw"
max = 270

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[fault]]
patch = "tests/cases/fallback_boundary_at_commit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fallback_one_per_tile.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fallback_reset_error_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fallback_no_saturation.patch"
command = "make eco_saturation"
says = "is not proved"
