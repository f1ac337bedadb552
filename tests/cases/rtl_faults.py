import re
import shutil
import sys

# copies of the RTL, each with one known fault
FAULTS = {
    "no_port_slot_reset": ("mxu_port_slots.sv", r"(assign slot_stay\[e\] = )rst_ni && ", r"\g<1>"),
    "abuf_always_enabled": ("mxu_abuf.sv", r"(assign ce(\[i\])? = )[^;]*;", r"\g<1>1'b1;"),
    "save_keeps_bank": ("mxu_fault.sv", r"(state == SAVE_DRAIN && save_last_write\) begin\s*bank_release_valid <= )1'b1;",
                        r"\g<1>1'b0;"),
    "release_by_tag": ("mxu_fault.sv", r"(assign release_slot = first_store_valid && )first_store_slot == 1'\(s\)",
                       r"\g<1>tag[first_store_slot] == tag[s]"),
    "command_ignores_full": ("mxu_fault.sv", r"slot_state\[csr_cmd_slot\] == SLOT_FULL",
                             r"slot_state[csr_cmd_slot] != SLOT_FREE"),
    "command_ignores_epoch": ("mxu_csr.sv", r"\s*&& command_epoch == epoch", r""),
    "walk_match_id_only": ("mxu_tlb.sv", r"(WALK_BUSY) && walk_vpn\[rsp_id_q\] == rsp_vpn_q", r"\g<1>"),
    "short_walk_hold": ("mxu_tlb.sv", r"(HOLD_CYCLES = )2'd3", r"\g<1>2'd1"),
    "admit_without_slot": ("mxu_seq.sv", r"&& slot_busy != 2'b11 ", r""),
    "inv_keeps_walks": ("mxu_tlb.sv", r"(end else if \(inv_go\) begin\s*stale_q <= )1'b1;", r"\g<1>stale_q;"),
    "inv_skips_drain": ("mxu_tlb.sv", r"(drain_guard == 2'd0) && axi_drain_done", r"\g<1>"),
    "store_before_loads": ("mxu_st_agu.sv", r"(!ctx_check_fail\[c\]) && ctx_loaded\[c\];", r"\g<1>;"),
    "barrier_ignored": ("mxu_seq.sv", r"\s*&& \(!head_barrier \|\| barrier_clear\)", r""),
    "short_kblock_spacing": ("mxu_feed.sv", r"(since_start >= 5'\()N - 2\)", r"\g<1>0)"),
    "inv_skips_stale_walks": ("mxu_tlb.sv", r" && !stale_open", r""),
}

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
name, pattern, replacement = FAULTS[fault]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = f"{target}/{name}"
text, count = re.subn(pattern, replacement, open(path).read(), count=1)
if count != 1:
    sys.exit(f"{fault}: the pattern is no longer in {name}")
open(path, "w").write(text)
print(f"{fault}: {name} patched in {target}")
