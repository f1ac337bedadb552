# each patch plants one memory defect in one macro instance, and the tap run must name that macro alone
# the bench is compiled without optimization, since its build takes minutes and the tap run seconds

[[fault]]
patch = "tests/faults/mbist_tlb_stuck_at.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_tlb.g_way[2].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_tlb_transition.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_tlb.g_way[0].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_tlb_decoder.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_tlb.g_way[3].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_act_stuck_at.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_abuf.g_mem[1].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_weight_transition.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_wbuf.g_mem[1].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_save_decoder.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_fault.g_mem[2].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_acc_stuck_at.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_acc.g_mem[5].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_acc_transition.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_acc.g_mem[0].u_ram.u_macro only"

[[fault]]
patch = "tests/faults/mbist_acc_decoder.patch"
command = 'MAKEFLAGS="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" TESTS=tap JOBS=1 BUILD_DIR=build/mbist/tap bash tb/run_bench.sh || { grep -h "^BENCH FAIL" build/mbist/tap/tap.log; exit 1; }'
says = "MBIST fails: u_acc.g_mem[7].u_ram.u_macro only"
