# the faults of release 1.0 and the three of the MBIST status change, each planted in the RTL and caught on the bench's copy

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_tlb_stuck_at.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_tlb.g_way[2].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_tlb_transition.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_tlb.g_way[0].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_tlb_decoder.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_tlb.g_way[3].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_act_stuck_at.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_abuf.g_mem[1].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_weight_transition.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_wbuf.g_mem[1].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_save_decoder.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_fault.g_mem[2].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_acc_stuck_at.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_acc.g_mem[5].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_acc_transition.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_acc.g_mem[0].u_ram.u_macro only"

[[fault]]
build = "make copy"
patch = "tests/faults/mbist_acc_decoder.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist bash build/copy/src/tb/run_bench.sh || { grep -h "^BENCH FAIL" build/copy/src/build/mbist/tap.log; exit 1; }'
says = "MBIST fails: u_acc.g_mem[7].u_ram.u_macro only"

[[fault]]
build = "make copy"
name = "admit_without_slot"
patch = "tests/faults/admit_without_slot.patch"
fails = "bench:run/test=slots"

[[fault]]
build = "make copy"
name = "inv_keeps_walks"
patch = "tests/faults/inv_keeps_walks.patch"
fails = "bench:run/test=registers"

[[fault]]
build = "make copy"
name = "inv_skips_drain"
patch = "tests/faults/inv_skips_drain.patch"
fails = "bench:run/test=registers"

[[fault]]
build = "make copy"
name = "inv_skips_stale_walks"
patch = "tests/faults/inv_skips_stale_walks.patch"
fails = "bench:run/test=registers"

[[fault]]
build = "make copy"
name = "store_before_loads"
patch = "tests/faults/store_before_loads.patch"
fails = "bench:run/test=late_fault"

[[fault]]
build = "make copy"
name = "barrier_ignored"
patch = "tests/faults/barrier_ignored.patch"
fails = "bench:run/test=slots"

[[fault]]
build = "make copy"
name = "short_kblock_spacing"
patch = "tests/faults/short_kblock_spacing.patch"
fails = "bench:run/test=shapes"

[[fault]]
build = "make copy"
name = "command_ignores_epoch"
patch = "tests/faults/command_ignores_epoch.patch"
fails = "bench:run/test=reset_engine"

[[fault]]
build = "make copy"
name = "command_ignores_epoch_in_crossing"
patch = "tests/faults/command_ignores_epoch.patch"
fails = "bench:run/test=review_cases"

[[fault]]
build = "make copy"
name = "save_keeps_bank"
patch = "tests/faults/save_keeps_bank.patch"
fails = "bench:run/test=review_cases"

[[fault]]
build = "make copy"
name = "release_by_tag"
patch = "tests/faults/release_by_tag.patch"
fails = "bench:run/test=review_cases"

[[fault]]
build = "make copy"
name = "command_ignores_full"
patch = "tests/faults/command_ignores_full.patch"
fails = "bench:run/test=review_cases"

[[fault]]
build = "make copy"
name = "walk_match_id_only"
patch = "tests/faults/walk_match_id_only.patch"
fails = "bench:run/test=review_cases"

[[fault]]
build = "make copy"
name = "short_walk_hold"
patch = "tests/faults/short_walk_hold.patch"
fails = "bench:run/test=review_cases"

# the two latency rules, each held by an assertion in the RTL

[[fault]]
build = "make copy"
name = "tlb_resolve_late"
patch = "tests/faults/tlb_resolve_late.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make copy"
name = "freeze_late"
patch = "tests/faults/freeze_late.patch"
fails = "bench:run/test=frozen"

# the 1.0 result path: the status word through one synchronizer a bit
[[fault]]
name = "status_path_of_1_0"
build = "make copy"
patch = "tests/faults/status_path_of_1_0.patch"
fails = "bench:run/test=tap"

# the two mutants that survive the mutants check, planted in the RTL: each opens a clock gate with
# no new data for its registers, which only the clock-gate assertions see
[[fault]]
build = "make copy"
name = "gate_entry_reset"
patch = "tests/faults/gate_entry_reset.patch"
fails = "bench:run/test=reset_engine"

[[fault]]
build = "make copy"
name = "gate_row_valid"
patch = "tests/faults/gate_row_valid.patch"
fails = "bench:run/test=workload"

# the mends after release 1.1, each taken out again and caught by its directed test
[[fault]]
name = "revert_feed_spacing"
build = "make copy"
patch = "tests/faults/revert_feed_spacing.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=feed_late_beat JOBS=1 BUILD_DIR=build/directed/feed_late_beat bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/feed_late_beat/feed_late_beat.log; exit 1; }'
says = "expected"

[[fault]]
name = "revert_slot_loaded"
build = "make copy"
patch = "tests/faults/revert_slot_loaded.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=slot_reuse JOBS=1 BUILD_DIR=build/directed/slot_reuse bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/slot_reuse/slot_reuse.log; exit 1; }'
says = "cancel of a tile that has stored"

[[fault]]
name = "revert_cancel_lookups"
build = "make copy"
patch = "tests/faults/revert_cancel_lookups.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=check_reuse JOBS=1 BUILD_DIR=build/directed/check_reuse bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/check_reuse/check_reuse.log; exit 1; }'
says = "store issued before the tile's pages all translated"

[[fault]]
name = "revert_precheck_live"
build = "make copy"
patch = "tests/faults/revert_precheck_live.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=precheck_cancel JOBS=1 BUILD_DIR=build/directed/precheck_cancel bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/precheck_cancel/precheck_cancel.log; exit 1; }'
says = "queued before its own pre-check answered"

[[fault]]
name = "revert_event_toggle"
build = "make copy"
patch = "tests/faults/revert_event_toggle.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=bus_err_pair JOBS=1 BUILD_DIR=build/directed/bus_err_pair bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/bus_err_pair/bus_err_pair.log; exit 1; }'
says = "bus_err clear"

[[fault]]
name = "revert_stopped_guard"
build = "make copy"
patch = "tests/faults/revert_stopped_guard.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=stopped_after_ctrl JOBS=1 BUILD_DIR=build/directed/stopped_after_ctrl bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/stopped_after_ctrl/stopped_after_ctrl.log; exit 1; }'
says = "three cycles after the stop"

[[fault]]
name = "revert_host_reset_copy"
build = "make copy"
patch = "tests/faults/revert_host_reset_copy.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=host_reset_state JOBS=1 BUILD_DIR=build/directed/host_reset_state bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/host_reset_state/host_reset_state.log; exit 1; }'
says = "after the release"

[[fault]]
name = "revert_drain_width"
build = "make copy"
patch = "tests/faults/revert_drain_width.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=inv_drain_wrap JOBS=1 BUILD_DIR=build/directed/inv_drain_wrap bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/inv_drain_wrap/inv_drain_wrap.log; exit 1; }'
says = "inv_busy"

[[fault]]
name = "slow_snapshot"
build = "make copy"
patch = "tests/faults/slow_snapshot.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=crossing_bounds JOBS=1 BUILD_DIR=build/directed/crossing_bounds bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/crossing_bounds/crossing_bounds.log; exit 1; }'
says = "crossing bound missed"

[[fault]]
name = "stage_not_idle"
build = "make copy"
patch = "tests/faults/stage_not_idle.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=parked_weight_stage JOBS=1 BUILD_DIR=build/directed/parked_weight_stage bash build/copy/src/tb/run_bench.sh || { grep -h -e "^BENCH FAIL" -e "Assertion failed" build/copy/src/build/directed/parked_weight_stage/parked_weight_stage.log; exit 1; }'
says = "reissue times gave wrong rows"
