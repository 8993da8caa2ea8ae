# ============================================================================
# jicin_ec.faults.toml : planted RTL faults that the testbench must catch
# ============================================================================

# Each patch changes the RTL alone. Where a fault set off an RTL assertion,
# its patch removes or widens that assertion, so that the testbench is judged
# from the ports and registers only. The whole bench is named, not one run,
# because naming a run still runs all twelve. tests/faults/res_one_late.patch
# (48 cycles, within the bound) must pass and has no entry.

# Coefficient update
[[fault]]
patch = "tests/faults/coef_late_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_lost_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/coef_lost_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mu_shift_live.patch"
fails = "bench"

# Fill and span masks
[[fault]]
patch = "tests/faults/fill_mask_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fill_mask_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/span_mask_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/span_mask_late.patch"
fails = "bench"

# Residual port
[[fault]]
patch = "tests/faults/res_data_unstable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/res_valid_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/res_drop_on_ready_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/res_twice_on_ready_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/res_offered_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/res_two_late.patch"
fails = "bench"

# Timing loop
[[fault]]
patch = "tests/faults/step_live.patch"
fails = "bench"
