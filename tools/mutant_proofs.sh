#!/bin/bash
# Proofs by eqcheck that mutants of the partition which no bench catches change no output
set -u
cd "$(dirname "$0")/.."

# Each mutant is a patch of the RTL in tests/cases/attn_mutants/. The level's last netlist stands
# between the two designs: the level's own proof shows it equal to the RTL, and each job here
# proves it equal to the RTL with one mutant, in the same mode and from the same reset, so the
# mutant changes no output that the RTL drives from its reset. With --self-test the patch of a
# mutant that the bench catches must end "not equivalent" (exit 1).
out=build/kva_attn/mutant-proofs
threads=3
self_test=0
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    --*) echo "mutant proofs: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
patches=tests/cases/attn_mutants
if [ $self_test -eq 1 ]; then
  names=fill_row_valid
else
  names=${*:-exp_low_product exp_partial_sum}
fi
wall_seconds=${EQUIVALENCE_WALL_S:-1800}
netlist=build/kva_attn/final/final.v
stages=build/kva_attn/synth/stages

for file in designs/kva_attn.json "$netlist"; do
  [ -s "$file" ] || { echo "mutant proofs: FAIL, missing input $file"; exit 1; }
done
for name in $names; do
  [ -s "$patches/$name.patch" ] || { echo "mutant proofs: FAIL, missing $patches/$name.patch"; exit 1; }
done
mkdir -p "$out"
out=$(realpath "$out")

# sources: the RTL as designs/kva_attn.json lists it, and a copy with each patch
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/kva_attn.json'))['files']))")
boxes=$(python3 -c "import json; print(' '.join(json.load(open('designs/kva_attn.json'))['macros']))")
for name in original $names; do
  rm -rf "$out/$name"
  mkdir -p "$out/$name/src/rtl"
  cp $files "$out/$name/src/rtl/"
  if [ "$name" != original ]; then
    patch -s -p1 -d "$out/$name/src" < "$patches/$name.patch" > "$out/$name/patch.log" 2>&1 ||
      { echo "mutant proofs: FAIL, $name.patch does not apply (see $out/$name/patch.log)"; exit 1; }
  fi
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $boxes; do
  [ -f "$platform/lib/NLDM/$macro.lib" ] && libraries+=("$platform/lib/NLDM/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "mutant proofs: FAIL, missing $library"; exit 1; }
done

# netlist copy: scan_out becomes an internal wire, and taps, fillers and decaps go
mkdir -p "$out/netlist"
python3 - "$netlist" "$out/netlist/net.v" <<'PY' || { echo "mutant proofs: FAIL, netlist copy"; exit 1; }
import re, sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");") + 2
header = text[:header_end]
ports = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
ports.remove("scan_out")
header = header[:header.index("(") + 1] + ",\n    ".join(ports) + ");"
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;$", r"\1wire\2 scan_out;", body, flags=re.M)
if count != 1:
    sys.exit(f"{source}: expected one scan_out declaration, found {count}")
body = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
open(target, "w").write(header + body)
PY

# One job a design, from the partition's reset held for eight cycles, with scan enable and test
# mode at 0. eqcheck refuses inputs in its own folder, so each job reads copies one folder below.
libraries_list=$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')
status=0
for name in original $names; do
  options=(--top kva_attn --remove-port scan_out --threads "$threads" --findings "$out/$name/ref.findings")
  for library in "${libraries[@]}"; do options+=(--lib "$library"); done
  for box in $boxes; do options+=(--blackbox "$box"); done
  sources=()
  for file in $files; do sources+=("$out/$name/src/rtl/$(basename "$file")"); done
  gatesyn ref "${options[@]}" -o "$out/$name/ref.v" "${sources[@]}" > "$out/$name/ref.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$name/ref.v" ] || grep -q "^stop" "$out/$name/ref.findings"; then
    echo "mutant proofs: FAIL, no reference for $name (see $out/$name/ref.log)"
    exit 1
  fi

  job=$out/$name/job
  mkdir -p "$job/in"
  cp "$out/$name/ref.v" "$out/$name/ref.v.boxes" "$out/netlist/net.v" "$job/in/"
  hints=
  if [ -d "$stages" ]; then
    cp -r "$stages" "$job/in/stages"
    hints="hints: ['in/stages']"
  fi
  cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'kva_attn'
verilog_design2_top: 'kva_attn'
liberty_files: [$libraries_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
reset: {rst: 1}
reset_cycles: 8
$hints
threads: $threads
budget_wall_s: $wall_seconds
budget_rss_gb: 8
log_file: 'eqcheck.log'
report_json: 'report.json'
EOF
  (cd "$job" && eqcheck --config job.yaml) > "$job/run.log" 2>&1
  code=$?
  read -r verdict seconds differences < <(python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
points = [difference['candidate'] for difference in report['comparison']['differences']]
print(report['verdict'], round(report['resources']['wall_s']), ','.join(points[:4]) or '-')
" "$job/report.json" 2>/dev/null)
  result="exit $code, verdict '${verdict:-none}' in ${seconds:-unknown} s, differences ${differences:--}"

  if [ "$name" = original ] || [ $self_test -eq 0 ]; then
    if [ $code -eq 0 ] && [ "${verdict:-}" = "EQUIVALENT" ]; then
      echo "mutant proofs: $name PASS, $result"
    else
      echo "mutant proofs: $name FAIL, $result, see $job/run.log"
      status=1
    fi
  elif [ $code -eq 1 ] && [ "${verdict:-}" = "NOT-EQUIVALENT" ]; then
    echo "mutant proofs self-test: $name PASS, the patched RTL differs from the netlist ($result)"
  else
    echo "mutant proofs self-test: $name FAIL, $result, see $job/run.log"
    status=1
  fi
done
exit $status
