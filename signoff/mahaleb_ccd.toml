include = "signoff/mahaleb_ccd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mahaleb_ccd/synth.v"
def = "build/mahaleb_ccd/final.def"
gds = "build/mahaleb_ccd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

[[fault]]
patch = "tests/cases/tie_greater_equal.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tie_no_rank.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tie_equal_rank_later.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tie_edge_rank_by_sum.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/tie_line_rank_wrapped.patch"
command = "make refine_cases"
says = "refine_cases: FAIL"

[[fault]]
patch = "tests/cases/refine_level_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/refine_pixel_left_unchecked.patch"
command = "make refine_cases"
says = "refine_cases: FAIL"

[[fault]]
patch = "tests/cases/flat_search_unmasked.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/flat_delta_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/flat_flags_not_restarted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/flat_line_search_unmasked.patch"
command = "make refine_cases"
says = "refine_cases: FAIL"

[[fault]]
patch = "tests/cases/flat_line_delta_kept.patch"
command = "make refine_cases"
says = "refine_cases: FAIL"

[[goal]]
figure = "power_mw"
max = 270

[[fault]]
patch = "tests/cases/gate_arrival_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_pass_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_chip_store_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_grid_apb_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_apb_config_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/gate_core_config_reset.patch"
fails = "bench"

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
command = "make saturation"
says = "is not proved"
