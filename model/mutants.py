import pathlib
import subprocess
import sys

# Each entry breaks one rule of a model in a scratch copy. Every copy must fail.

PIPE_TAG_NO_REREAD = ("""  if hold then
    next[5] := pipe[5];
    next_tag_read := tags;""", """  if hold then
    next[5] := pipe[5];
    next_tag_read := tag_read;""")

PIPE_MUTANTS = {
    "tag_no_reread": [PIPE_TAG_NO_REREAD],
    # Review case R2.1 as written: line L cached with FADD and word 0 dirty, then W and X.
    "tag_no_reread_cached_line": [
        PIPE_TAG_NO_REREAD,
        ("""    for x: Word do memory[l][x] := empty_value(); end;
  end;
end;""", """    for x: Word do memory[l][x] := empty_value(); end;
  end;
  issued := 1;
  target_line[0] := 0;
  target_word[0] := 0;
  target_op[0] := FADD;
  tags[0].valid := true;
  tags[0].dirty[0] := true;
  lru := 1;
  data[0][0][0] := true;
end;

assume "W then X"
  (issued < 2 | (target_line[1] = 0 & target_word[1] = 1 & target_op[1] = FADD)) &
  (issued < 3 | (target_line[2] = 0 & target_op[2] = IADD));"""),
        ("""invariant "a line is held in one way only"
""", """invariant "a line is held in one way only" true |
"""),
    ],
    "dr2_no_exclusion": [("p >= 6 & p <= 10 & pipe[p].full & pipe[p].way = w",
                          "p != 7 & p >= 6 & p <= 10 & pipe[p].full & pipe[p].way = w")],
    "dr3_no_reservation": [("return evict_state = FREE & credits > 0;",
                            "return evict_state != LOADED & credits > 0;")],
    "dr4_no_reread": [("""    if pipe[7].full then
      next_data_read := data[pipe[7].way];""", """    if pipe[7].full then
      next_data_read := data_read;""")],
    "dr5_early_walk": [("""    if pipeline_empty() then
      flush := WALKING;""", """    if !pipe[5].full then
      flush := WALKING;""")],
    "no_fp_wait": [("""  if !pipe[8].full | target_op[pipe[8].id] != FADD then
    return false;""", """  if true then
    return false;""")],
    "no_conflict_wait": [("return way_targeted(w) | !can_reserve();",
                          "return !can_reserve();")],
    "no_history": [("for p := 9 to 12 do", "for p := 9 to 11 do")],
}

LINK_MUTANTS = {
    "egress_newest_first": [("""  d := egress[b].entry[0];
  for k: 0..EVICT_CREDITS-2 do
    if k + 1 < egress[b].count then
      egress[b].entry[k] := egress[b].entry[k + 1];
    end;
  end;""", """  d := egress[b].entry[egress[b].count - 1];""")],
    "atomic_keeps_sectors": [("""  reset := ATOMIC_RESET;
  held := 0;""", """  reset := ATOMIC_RESET;"""),
                             ("""  reset = NO_RESET & held > 0""", """  held > 0""")],
    "two_phase_done": [
        ("""  for b: Bank do send_to_bank(b, REQUEST_FALL, 0); end;
  ingress := RELEASE;""", """  for b: Bank do send_to_bank(b, REQUEST_FALL, 0); end;
  ingress := ACCEPT;
  undefine fence;
  undefine packet_mark;"""),
        ("""rule "ingress takes a done edge"
  unit_running() & done_link.count > 0
==>
begin
  if done_link.rise[0] then
    assert ingress = REQUEST "ctl_done rose with no request";
    ingress := RESPOND;
  else
    assert ingress = RELEASE "ctl_done fell with the request still high";
    ingress := ACCEPT;
    undefine fence;
    undefine packet_mark;
  end;""", """rule "ingress sees ctl_done high"
  unit_running() & ingress = REQUEST & ctl_done
==>
begin
  ingress := RESPOND;
end;

rule "ingress takes a done edge"
  unit_running() & done_link.count > 0
==>
begin""")],
    "fence_ignores_credits": [("  (isundefined(fence) | !fence | wb_credits = WB_CREDITS)", "  true")],
    "walk_during_tag_clear": [("    unit_running() & bank[b] = RUN & requested[b] & !pipeline[b].full",
                               "    unit_running() & bank[b] != WALK & bank[b] != DONE & requested[b] & !pipeline[b].full")],
}

DEADLOCK = {"sau_pipe": "stuttering", "sau_link": "off"}


def run(model, name, edits, out):
    text = pathlib.Path(f"model/{model}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{model} {name}: edit does not match once")
        text = text.replace(old, new)
    stem = out / f"{model}_{name}"
    stem.with_suffix(".m").write_text(text)
    subprocess.run(["rumur", "--threads", "2", "--deadlock-detection", DEADLOCK[model],
                    "--output", f"{stem}.c", f"{stem}.m"], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(stem), f"{stem}.c", "-lpthread"],
                   check=True)
    with open(f"{stem}.log", "w") as log:
        result = subprocess.run([str(stem)], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    lines = pathlib.Path(f"{stem}.log").read_text().splitlines()
    trace = [line.strip() for line in lines if line.startswith("Rule ")]
    print(f"{model} {name}: {'caught' if result.returncode == 1 else 'MISSED'}")
    for index, line in enumerate(lines):
        if "error trace for the error" in line:
            print("  " + next(text for text in lines[index + 1:] if text.strip()).strip())
            break
    for line in trace:
        print(f"  {line.replace(' fired.', '')}")
    return result.returncode == 1


def main():
    out = pathlib.Path("build/model/mutants")
    out.mkdir(parents=True, exist_ok=True)
    missed = 0
    for model, mutants in (("sau_pipe", PIPE_MUTANTS), ("sau_link", LINK_MUTANTS)):
        for name, edits in mutants.items():
            if not run(model, name, edits, out):
                missed += 1
    print(f"{missed} mutants passed")
    sys.exit(1 if missed else 0)


main()
