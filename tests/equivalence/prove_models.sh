#!/usr/bin/env bash
# Proof of one fakeram proof copy against the locked bench model of its size.
# Usage: prove_models.sh SIZE COPIES.v OUT_DIR  (SIZE is 256x64, 256x128 or 256x256)
# Exit 0 equal, 1 not equal, 2 no answer, 3 the proof could not run.
set -u

size=$1
copies=$(realpath "$2")
out=$3
jobs=${PROOF_JOBS:-3}
budget=${PROOF_BUDGET_S:-600}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
bits=${size#*x}
case $size in
    256x256) macro=fakeram7_$size ;;
    *)       macro=fakeram_$size ;;
esac
start=$(date +%s)

finish() {
    printf '%-18s %-15s %5d s  %s\n' "$macro" "$1" $(( $(date +%s) - start )) "${3:-}"
    exit "$2"
}

rm -rf "$out" && mkdir -p "$out/bits" || finish "did not run" 3 "no folder $out"
out=$(realpath "$out")

# Locked model, renamed so that it can sit beside the copy of the same name
locked=$repo/tb/models/$macro.v
[ -f "$locked" ] || finish "did not run" 3 "no model $locked"
sed "s/^module $macro (/module locked_model (/" "$locked" > "$out/locked_model.v"
[ "$(grep -c '^module ' "$out/locked_model.v")" = 1 ] && grep -q '^module locked_model (' "$out/locked_model.v" \
    || finish "did not run" 3 "$locked is not one module $macro"

# Yosys's own reader turns the row array into registers at once. read_slang
# leaves a memory with 257 write ports (the loop that corrupts every row), and
# Yosys's memory passes took 25 minutes over it.
( cd "$out" && yosys -q -l locked.log -p "read_verilog -mem2reg locked_model.v; script $here/locked_model.ys; \
    write_rtlil locked_model.il" > /dev/null 2>&1 ) || finish "did not run" 3 "see $out/locked.log"

# No unknown may be left in the encoded model
grep -qE "'[01]*x" "$out/locked_model.il" && finish "did not run" 3 "an x constant is left in $out/locked_model.il"

# Miter as AIGER, one output per read data bit
( cd "$out" && TMPDIR=/tmp yosys -q -l yosys.log -p "read_rtlil locked_model.il; read_slang -D BITS=$bits \
    -D COPY=$macro --top model_miter $here/model_miter.sv $copies; script $here/model_miter.ys; \
    write_aiger -zinit miter.aig" > /dev/null 2>&1 ) || finish "did not run" 3 "see $out/yosys.log"

outputs=$(yosys-abc -c "&r $out/miter.aig; &ps" 2>&1 | sed -n 's/.*i\/o = *[0-9]*\/ *\([0-9]*\) .*/\1/p')
[ "$outputs" = "$bits" ] || finish "did not run" 3 "the miter has ${outputs:-no} outputs, not $bits"

# Each bit alone, as the sequential cone of its output
seq 0 $(( bits - 1 )) | xargs -P "$jobs" -I{} sh -c "timeout $(( budget + 60 )) yosys-abc -c \
    '&r $out/miter.aig; &cone -O {}; &put; dprove -T $budget' > $out/bits/{}.log 2>&1"

proved=$(grep -l 'Networks are equivalent' "$out"/bits/*.log | wc -l)
failed=$(grep -il 'networks are not equivalent' "$out"/bits/*.log | sed 's/.*\/\([0-9]*\)\.log/\1/' | sort -n)
echo "$failed" | grep . > "$out/failed_bits.txt"
if [ -n "$failed" ]; then
    finish "not equal" 1 "$(echo "$failed" | wc -l) of $bits bits differ, first rd_out[$(echo "$failed" | head -1)]"
elif [ "$proved" -eq "$bits" ]; then
    finish "equal" 0 "$bits of $bits bits proved"
else
    finish "no answer" 2 "$proved of $bits bits proved, see $out/bits"
fi
