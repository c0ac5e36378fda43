#!/usr/bin/env bash
# Sequential proof of one SRAM wrapper of release 1.2 against release 1.1.
# Usage: prove_sram.sh SIZE CANDIDATE.v OUT_DIR  (SIZE is 256x64, 256x128 or 256x256)
# Exit 0 equivalent, 1 not equivalent, 2 no answer, 3 the proof could not run.
set -u

size=$1
candidate=$(realpath "$2")
out=$3
jobs=${PROOF_JOBS:-4}
budget=${PROOF_BUDGET_S:-600}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
bits=${size#*x}
wrapper=mae_sram_$size
start=$(date +%s)

finish() {
    printf '%-18s %-15s %5d s  %s\n' "$wrapper" "$1" $(( $(date +%s) - start )) "${3:-}"
    exit "$2"
}

rm -rf "$out" && mkdir -p "$out/bits" || finish "did not run" 3 "no folder $out"
out=$(realpath "$out")

# Both wrappers go into one design, so release 1.1's is renamed in its copy.
sed "s/^module $wrapper /module golden_$wrapper /" "$here/release_1_1/$wrapper.v" > "$out/golden.v"
grep -q "^module golden_$wrapper " "$out/golden.v" || finish "did not run" 3 "no module $wrapper in the golden copy"

# Miter as AIGER, one output per read data bit
sources="$here/sram_miter.sv $out/golden.v $candidate $repo/rtl/mae_clock_gate.v
  $repo/tb/cells/ICGx4_ASAP7_75t_L.v $here/fakeram_models.v"
( cd "$out" && TMPDIR=/tmp yosys -q -l yosys.log -p "read_slang -D BITS=$bits -D GOLDEN=golden_$wrapper \
    -D CANDIDATE=$wrapper --top sram_miter $(echo $sources); script $here/sram_miter.ys; \
    write_aiger -zinit miter.aig" > /dev/null 2>&1 ) || finish "did not run" 3 "see $out/yosys.log"

outputs=$(yosys-abc -c "&r $out/miter.aig; &ps" 2>&1 | sed -n 's/.*i\/o = *[0-9]*\/ *\([0-9]*\) .*/\1/p')
[ "$outputs" = "$bits" ] || finish "did not run" 3 "the miter has ${outputs:-no} outputs, not $bits"

# Each bit alone, as the sequential cone of its output. ABC's dprove sweeps the two
# wrappers for equal signals by induction and runs PDR on what is left.
seq 0 $(( bits - 1 )) | xargs -P "$jobs" -I{} sh -c "timeout $(( budget + 60 )) yosys-abc -c \
    '&r $out/miter.aig; &cone -O {}; &put; dprove -T $budget' > $out/bits/{}.log 2>&1"

proved=$(grep -l 'Networks are equivalent' "$out"/bits/*.log | wc -l)
failed=$(grep -il 'networks are not equivalent' "$out"/bits/*.log | sed 's/.*\/\([0-9]*\)\.log/\1/' | sort -n)
if [ -n "$failed" ]; then
    finish "not equivalent" 1 "$(echo "$failed" | wc -l) of $bits bits differ, first read_data[$(echo "$failed" | head -1)]"
elif [ "$proved" -eq "$bits" ]; then
    finish "equivalent" 0 "$bits of $bits bits proved"
else
    finish "no answer" 2 "$proved of $bits bits proved, see $out/bits"
fi
