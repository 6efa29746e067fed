#!/bin/bash
# Proof by eqcheck that a level's last netlist equals its RTL, on a reference that gatesyn writes.
# With --reference NETLIST the reference is that netlist instead, and with --expect FILE the
# proof must end not equivalent at exactly the compare points that FILE lists. With --names FILE
# (lines 'INSTANCE NAME') a copy of the netlist with those registers renamed joins the synthesis
# stages as the last middle netlist, which guides eqcheck to a register that a metal change
# made from a spare flop. With --pending FILE an undecided proof (exit 2, no answer) is an open
# miss when FILE lists the key LEVEL-equivalence, and a failure otherwise; a proof that finds a
# difference always fails. Against a reference with --expect, a diagnosis that leaves points
# undecided and finds only listed points failing is an open miss when FILE lists
# LEVEL-equivalence-reference; a failing point outside the list always fails.
set -u
cd "$(dirname "$0")/.."

self_test=0
netlist=
sources=.
stages=
out=
design=
reference=
expect=
names=
pending=
while [ $# -gt 1 ]; do
  case "$1" in
    --self-test) self_test=1; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --reference) reference=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --names) names=$2; shift 2 ;;
    --pending) pending=$2; shift 2 ;;
    *) echo "equivalence: unknown option $1"; exit 2 ;;
  esac
done
level=${1:?usage: tools/equivalence.sh [--self-test] [--netlist FILE] [--sources DIR] [--stages DIR] [--out DIR] LEVEL}
netlist=${netlist:-build/$level/final/final.v}
design=${design:-designs/$level.json}

# The self-test runs without the synthesis stages by default, since hints that lead the search
# towards a proof took the partition's difference from 48 s to 249 s.
if [ $self_test -eq 1 ]; then
  out=${out:-build/$level/equivalence-self-test}
  stages=${stages:-none}
else
  out=${out:-build/$level/equivalence}
  stages=${stages:-build/$level/synth/stages}
fi
wall_seconds=${EQUIVALENCE_WALL_S:-1800}
if [ -n "$pending" ] && [ ! -r "$pending" ]; then
  echo "equivalence $level: FAIL, missing pending list $pending"
  exit 1
fi

for file in "$design" "$netlist" $reference $expect $names; do
  [ -s "$file" ] || { echo "equivalence $level: FAIL, missing input $file"; exit 1; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder with every input one level below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out"/eqcheck.work.* "$out/job.yaml" "$out/report.json" "$out/eqcheck.log" "$out/ref.log" "$out/run.log"
mkdir -p "$out/in"

# sources, boxes, clocks and resets from the design description
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
python3 - "$level" "$sources" "$platform" "$out" "$design" <<'PY' || { echo "equivalence $level: FAIL, design description"; exit 1; }
import json, os, sys
level, sources, platform, out, design_file = sys.argv[1:]
design = json.load(open(design_file))
libraries = []
for vt in ("LVT", "RVT", "SLVT"):
    for group, date in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
        libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz")
    libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")

# Memories come with the kit's Liberty, and a hardened partition is read from its own RTL.
macro_libraries = [f"{platform}/lib/NLDM/{macro}.lib" for macro in design["macros"]]
macro_libraries = [path for path in macro_libraries if os.path.isfile(path)]
files = [os.path.join(sources, path) for path in design["files"]]
for path in libraries + macro_libraries + files:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
with open(f"{out}/in/libraries.txt", "w") as handle:
    handle.write("".join(f"{path}\n" for path in libraries + macro_libraries))
with open(f"{out}/in/files.txt", "w") as handle:
    handle.write("".join(f"{path}\n" for path in files))
with open(f"{out}/in/boxes.txt", "w") as handle:
    handle.write("".join(f"{macro}\n" for macro in design["macros"]))
with open(f"{out}/in/clocks.txt", "w") as handle:
    handle.write("".join(f"{clock['port']}\n" for clock in design["clocks"]))
resets = [design["reset"]] + design.get("more_resets", [])
with open(f"{out}/in/resets.txt", "w") as handle:
    handle.write(", ".join(f"{reset['port']}: {1 if reset['active'] == 'high' else 0}" for reset in resets))
PY

# reference, without the scan outputs that layout stitches
ref_options=(--top "$level" --remove-port scan_out --threads 4 --findings "$out/in/ref.findings")
while read -r library; do ref_options+=(--lib "$library"); done < "$out/in/libraries.txt"
while read -r box; do ref_options+=(--blackbox "$box"); done < "$out/in/boxes.txt"
gatesyn ref "${ref_options[@]}" -o "$out/in/ref.v" $(cat "$out/in/files.txt") > "$out/ref.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/in/ref.v" ] || grep -q "^stop" "$out/in/ref.findings"; then
  echo "equivalence $level: FAIL, no reference (see $out/ref.log)"
  exit 1
fi

# Netlist copy: scan_out becomes an internal wire, and physical-only cells (taps, fillers,
# decaps), which have no logic, are dropped. With --self-test the first buffer that drives an
# output port becomes an inverter, and the run must then end "not equivalent" (exit 1) at that
# port.
copy_netlist() {
python3 - "$1" "$2" "$3" <<'PY' || { echo "equivalence $level: FAIL, netlist copy of $1"; exit 1; }
import re, sys
source, target, self_test = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()
header_end = text.index(");") + 2
header = text[:header_end]
ports = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no scan_out port")
ports.remove("scan_out")
header = header[:header.index("(") + 1] + ",\n    ".join(ports) + ");"
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;$", r"\1wire\2 scan_out;", body, flags=re.M)
if count != 1:
    sys.exit(f"{source}: expected one scan_out declaration, found {count}")
body, dropped = re.subn(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
print(f"physical-only cells dropped: {dropped}")

if self_test:
    outputs = set()
    for match in re.finditer(r"^\s*output(?:\s+\[\d+:\d+\])?\s+(\w+);$", body, flags=re.M):
        outputs.add(match.group(1))
    pattern = r"^(\s*)BUFx\d+f?(_ASAP7_75t_\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\((\w+)(?:\[\d+\])?\)\);)$"
    for match in re.finditer(pattern, body, flags=re.M):
        if match.group(4) in outputs:
            break
    else:
        sys.exit("no buffer drives an output port")
    inverter = f"{match.group(1)}INVx2{match.group(2)}{match.group(3)}"
    body = body[:match.start()] + inverter + body[match.end():]
    port = re.search(r"\.Y\(([^()]+)\)", inverter).group(1)
    open(target + ".changed", "w").write(port + "\n")
    print("self-test: " + " ".join(inverter.split()))
open(target, "w").write(header + body)
PY
}
copy_netlist "$netlist" "$out/in/net.v" "$self_test"
if [ -n "$reference" ]; then
  copy_netlist "$reference" "$out/in/ref.v" 0
fi

# Synthesis stages, where synthesis wrote them, only guide the search.
if [ "$stages" != none ] && [ -d "$stages" ]; then
  cp -r "$stages" "$out/in/stages"
  hints="hints: ['in/stages']"
  if [ -n "$names" ]; then
    python3 - "$out/in/net.v" "$names" "$out/in/stages" "$level" <<'PY' || { echo "equivalence $level: FAIL, renamed netlist from $names"; exit 1; }
import re, sys
netlist, names, stages, level = sys.argv[1:]
text = open(netlist).read()
for line in open(names):
    if line.startswith("#") or not line.strip():
        continue
    instance, name = line.split()
    text, count = re.subn(r"(\s)" + re.escape(instance) + r"(\s+\()", lambda match: f"{match.group(1)}\\{name} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"{names}: {instance} found {count} times in {netlist}")
    print(f"hint: {instance} renamed {name}")
hints = open(f"{stages}/hints.lec").read()
guide = re.search(r"^guide .*$", hints, flags=re.M)
if not guide:
    sys.exit(f"{stages}/hints.lec has no guide line")
# The netlist holds the level's own module alone, where each middle netlist also declares the
# blocks that it instantiates (a hardened partition), and eqcheck takes no middle netlist that
# leaves an instance's module undefined. The renamed copy takes those declarations from the
# middle netlist before it in the guide.
last = guide.group(0).split()[-1]
middle = re.search(r"^middle " + re.escape(last) + r" (\S+) ", hints, flags=re.M)
if not middle:
    sys.exit(f"{stages}/hints.lec has no middle netlist {last}")
previous = open(f"{stages}/{middle.group(1)}").read()
own = set(re.findall(r"^module\s+(\w+)", text, flags=re.M))
# A declaration keeps the attributes before it, such as the blackbox mark.
blocks = [match for match in re.finditer(r"^(?:\(\*[^\n]*\*\)\s*\n)*module\s+(\w+).*?^endmodule\b", previous,
                                         flags=re.M | re.S) if match.group(1) not in own]
for block in blocks:
    print(f"hint: the renamed copy declares {block.group(1)} as {middle.group(1)} does")
blocks = [block.group(0) for block in blocks]
text = text.rstrip("\n") + "\n\n" + "\n\n".join(blocks) + ("\n" if blocks else "")
open(f"{stages}/renamed.v", "w").write(text)
hints = hints[:guide.start()] + f"middle renamed renamed.v {level}\n" + guide.group(0) + " renamed" + hints[guide.end():]
open(f"{stages}/hints.lec", "w").write(hints)
PY
  fi
else
  if [ -n "$names" ]; then
    echo "equivalence $level: FAIL, --names needs the synthesis stages, and there are none ($stages)"
    exit 1
  fi
  echo "no synthesis stages ($stages), so the search runs without hints"
  hints=
fi

# job
# Every level is reset before use, so the proof starts from the resets that the design
# description lists, held for eight clock cycles.
libraries=$(sed "s/.*/'&'/" "$out/in/libraries.txt" | paste -sd, | sed 's/,/, /g')
clocks=$(sed "s/.*/'&'/" "$out/in/clocks.txt" | paste -sd, | sed 's/,/, /g')
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
reset: {$(cat "$out/in/resets.txt")}
reset_cycles: 8
$hints
threads: 4
budget_wall_s: $wall_seconds
budget_rss_gb: 4
log_file: 'eqcheck.log'
report_json: 'report.json'
EOF
# With the ring clock beside the main one, eqcheck's control rule is off, so glitches and
# crossings stay with the sign-off's crossing check.
if [ "$(wc -l < "$out/in/clocks.txt")" -gt 1 ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi

(cd "$out" && eqcheck --config job.yaml) > "$out/run.log" 2>&1
code=$?
grep "Verdict:" "$out/run.log"
read -r verdict seconds memory differences undecided failing < <(python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
points = [difference['candidate'] for difference in report['comparison']['differences']]
# eqcheck stops at the first difference; its diagnosis then lists every point that differs,
# which the run against a reference netlist compares with its list. Where the diagnosis leaves
# points undecided, the points that it found failing are kept apart.
diagnosis = report.get('diagnosis') or {}
failing = [entry['candidate'] for entry in diagnosis.get('failing') or []]
undecided = diagnosis.get('undecided')
if sys.argv[2] == 'diagnosis' and failing and undecided == 0:
    points = failing
print(report['verdict'], round(report['resources']['wall_s']), report['resources']['peak_rss_mb'], ','.join(points) or '-',
      'unknown' if undecided is None else undecided, ','.join(failing) or '-')
" "$out/report.json" "$([ -n "$expect" ] && echo diagnosis || echo first)" 2>/dev/null)
echo "time: ${seconds:-unknown} s, peak memory: ${memory:-unknown} MB"

if [ -n "$expect" ]; then
  wanted=$(grep -v '^#' "$expect" | sort | paste -sd, -)
  found=$(echo "${differences:-}" | tr ',' '\n' | sort | paste -sd, -)
  echo "differences: ${found:-none}"
  outside=$(comm -23 <(echo "${failing:--}" | tr ',' '\n' | grep -v '^-$' | sort) <(echo "$wanted" | tr ',' '\n' | sort) | paste -sd, -)
  if [ "$verdict" = "NOT-EQUIVALENT" ] && [ "$found" = "$wanted" ]; then
    echo "equivalence $level against $reference: PASS, it differs at exactly the listed points ($wanted)"
  elif [ -n "$pending" ] && [ "$verdict" = "NOT-EQUIVALENT" ] && [ "${undecided:-0}" != 0 ] && [ "${undecided:-}" != unknown ] \
      && [ "${failing:--}" != - ] && [ -z "$outside" ] && grep -q "^$level-equivalence-reference[[:space:]]" "$pending"; then
    echo "OPEN $level-equivalence-reference: the diagnosis left $undecided points undecided and found only listed points failing ($failing), listed in $pending; see $out/run.log"
  else
    echo "equivalence $level against $reference: FAIL, verdict '$verdict', differences '${found:-none}' against the listed '$wanted'"
    exit 1
  fi
elif [ $self_test -eq 1 ]; then
  changed=$(cat "$out/in/net.v.changed")
  if [ $code -eq 1 ] && [ "$verdict" = "NOT-EQUIVALENT" ] && [[ ",$differences," == *",$changed,"* ]]; then
    echo "equivalence $level self-test: PASS, the changed netlist differs at $changed (exit 1)"
  else
    echo "equivalence $level self-test: FAIL, exit $code, verdict '$verdict' and differences '${differences:-}' on a netlist changed at $changed, see $out/run.log"
    exit 1
  fi
elif [ $code -eq 0 ] && [ "$verdict" = "EQUIVALENT" ]; then
  echo "equivalence $level: PASS"
elif [ -n "$pending" ] && [ $code -eq 2 ] && [ "$verdict" = "INCONCLUSIVE" ] \
    && grep -q "^$level-equivalence[[:space:]]" "$pending"; then
  echo "OPEN $level-equivalence: no answer (verdict 'INCONCLUSIVE' after ${seconds:-unknown} s), listed in $pending; see $out/run.log"
else
  echo "equivalence $level: FAIL (exit $code, verdict '$verdict'), see $out/run.log"
  exit 1
fi
