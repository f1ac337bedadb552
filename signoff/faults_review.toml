# design review cases, each with the RTL fault that brings it back and the bench run that catches it

[[fault]]
name = "admit_without_slot"
patch = "tests/faults/admit_without_slot.patch"
fails = "bench:run/test=slots"

[[fault]]
name = "inv_keeps_walks"
patch = "tests/faults/inv_keeps_walks.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "inv_skips_drain"
patch = "tests/faults/inv_skips_drain.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "inv_skips_stale_walks"
patch = "tests/faults/inv_skips_stale_walks.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "store_before_loads"
patch = "tests/faults/store_before_loads.patch"
fails = "bench:run/test=late_fault"

[[fault]]
name = "barrier_ignored"
patch = "tests/faults/barrier_ignored.patch"
fails = "bench:run/test=slots"

[[fault]]
name = "short_kblock_spacing"
patch = "tests/faults/short_kblock_spacing.patch"
fails = "bench:run/test=shapes"

[[fault]]
name = "command_ignores_epoch"
patch = "tests/faults/command_ignores_epoch.patch"
fails = "bench:run/test=reset_engine"

[[fault]]
name = "command_ignores_epoch_in_crossing"
patch = "tests/faults/command_ignores_epoch.patch"
fails = "bench:run/test=review_cases"

[[fault]]
name = "save_keeps_bank"
patch = "tests/faults/save_keeps_bank.patch"
fails = "bench:run/test=review_cases"

[[fault]]
name = "release_by_tag"
patch = "tests/faults/release_by_tag.patch"
fails = "bench:run/test=review_cases"

[[fault]]
name = "command_ignores_full"
patch = "tests/faults/command_ignores_full.patch"
fails = "bench:run/test=review_cases"

[[fault]]
name = "walk_match_id_only"
patch = "tests/faults/walk_match_id_only.patch"
fails = "bench:run/test=review_cases"

[[fault]]
name = "short_walk_hold"
patch = "tests/faults/short_walk_hold.patch"
fails = "bench:run/test=review_cases"

# the two latency rules, each held by an assertion in the RTL

[[fault]]
name = "tlb_resolve_late"
patch = "tests/faults/tlb_resolve_late.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "freeze_late"
patch = "tests/faults/freeze_late.patch"
fails = "bench:run/test=frozen"
