#!/usr/bin/env bash
# eqcheck of one level's netlist against its RTL: check.sh LEVEL STAGE [mutant]
set -euo pipefail

level=$1
stage=$2
purpose=${3:-check}

synth_tool=${SYNTH_TOOL:-gatesyn}
pnr_tool=${PNR_TOOL:-laypnr}
equiv_tool=${EQUIV_TOOL:-eqcheck}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-600}

case $level in
  hrf_quad)
    macro_lib=fakeram_256x128.lib
    sources=(-f rtl/hrf_quad.f)
    boxes=()
    ;;
  hailstone_rf)
    macro_lib=fakeregfile_128x64.lib
    sources=(-f rtl/hrf_quad.f -f rtl/hailstone_rf.f)
    boxes=(--blackbox hrf_quad)
    ;;
  *)
    echo "check.sh: unknown level '$level'" >&2
    exit 2
    ;;
esac

# eqcheck refuses any path through a symbolic link, and build/ is one.
build=$(readlink -m build)
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$build/equiv/$level
if [ "$purpose" = mutant ]; then
  work=$build/equiv/selftest/$level
fi
rm -rf "$work"
mkdir -p "$work/in"

# Cell libraries at SS, as synthesis reads them
liberty=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    liberty+=("$(echo "$build"/lib/asap7/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib)")
  done
  liberty+=("$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
liberty+=("$kit/$macro_lib")
for file in "${liberty[@]}"; do
  [ -f "$file" ] || { echo "check.sh: missing library $file" >&2; exit 2; }
done

# Candidate netlist
# The final stage writes its routed netlist; any other layout stage is
# written from its database here.
case $stage in
  final|synth)
    netlist=$build/$level/$stage/$level.v
    [ -f "$netlist" ] || { echo "check.sh: no netlist $netlist" >&2; exit 2; }
    cp "$netlist" "$work/stage.v"
    ;;
  *)
    database=$build/$level/$stage/$level.odb
    [ -f "$database" ] || { echo "check.sh: no database $database" >&2; exit 2; }
    DATABASE=$database NETLIST=$work/stage.v \
      "$pnr_tool" -exit tools/equiv/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
      || { tail -n 20 "$work/write_netlist.log"; exit 2; }
    ;;
esac
echo "netlist of $level from $stage"

# The layout drives scan_out from its chains, which the RTL ties to 0, so the
# port is compared on neither side.
awk -v port=scan_out -f tools/equiv/remove_port.awk "$work/stage.v" > "$work/in/net.v"
rm "$work/stage.v"

# Selftest mutant: the first AND2x2 of the netlist becomes an OR2x2
if [ "$purpose" = mutant ]; then
  mutant=$(grep -m 1 -E '^ *AND2x2_ASAP7_75t_[A-Z]+ ' "$work/in/net.v" | awk '{ print $2 }')
  [ -n "$mutant" ] || { echo "check.sh: no AND2x2 to change" >&2; exit 2; }
  sed -i -E "0,/^( *)AND2x2(_ASAP7_75t_[A-Z]+ $mutant )/s//\1OR2x2\2/" "$work/in/net.v"
  grep -q -E "^ *OR2x2_ASAP7_75t_[A-Z]+ $mutant " "$work/in/net.v" \
    || { echo "check.sh: mutant $mutant not written" >&2; exit 2; }
  echo "mutant: $mutant is OR2x2 instead of AND2x2"
fi

# Reference from the RTL, the quadrant a black box at the top
ref_libs=()
for file in "${liberty[@]}"; do
  ref_libs+=(--lib "$file")
done
"$synth_tool" ref --top "$level" "${ref_libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 2; }

# Hints from the synthesis stages. They name the black boxes without
# declaring them, so each copy gets the boxes' ports appended.
stages=$build/$level/synth/stages
[ -f "$stages/hints.lec" ] || { echo "check.sh: no synthesis stages in $stages" >&2; exit 2; }
mkdir "$work/in/stages"
for file in "$stages"/*; do
  case $file in
    *.v) cat "$file" "$work/in/ref.v.boxes" > "$work/in/stages/${file##*/}" ;;
    *) cp "$file" "$work/in/stages/" ;;
  esac
done

# Job
list=$(printf '%s, ' "${liberty[@]}")
sed -e "s#@LIBERTY@#${list%, }#" -e "s#@THREADS@#$threads#" -e "s#@BUDGET@#$budget#" \
  "tools/equiv/$level.yaml" > "$work/job.yaml"

# Run, in the real folder above the inputs
start=$SECONDS
set +e
(cd "$work" && "$equiv_tool" --config job.yaml > run.log 2>&1)
status=$?
set -e
seconds=$((SECONDS - start))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1)
echo "$level $stage: exit $status in $seconds s, ${verdict:-no verdict}"

# Only exit 0 proves the netlist. The mutant must end in exit 1, a difference
# found, because 2 and above mean no answer.
if [ "$purpose" = mutant ]; then
  if [ "$status" -ne 1 ]; then
    echo "FAIL: the mutant $mutant of $level was not found different (exit $status)"
    exit 1
  fi
  grep -m 3 -E 'difference|differ' "$work/run.log" | cut -c 1-240 || true
  echo "PASS: the mutant $mutant of $level was found different"
else
  if [ "$status" -ne 0 ]; then
    tail -n 15 "$work/run.log" | cut -c 1-400
    echo "FAIL: $level $stage is not proven equal to the RTL (exit $status)"
    exit 1
  fi
  echo "PASS: $level $stage equals the RTL"
fi
