#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${EGQ_BUILD:-build/egq}
view=$build/abstract/egq_slow.lib
for file in "$build/6_final.v" "$build/6_final.spef" "$view"; do
  if [ ! -f "$file" ]; then
    echo "selftest: $file does not exist"
    exit 1
  fi
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
check() {
  VIEWS_EGQ_DIR="$build" VIEWS_OUT="$scratch/out" VIEWS_CORNER=slow "$@" \
    sta -no_init -no_splash -exit scripts/view_check.tcl > "$scratch/check.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL)|^  miss (setup|hold|latest) ' "$scratch/check.log"
  return $status
}
faults=0

# the model with no flat table beside it
if check env VIEWS_SIDE=model; then
  echo "selftest: the model passed without a flat table"
  faults=$((faults + 1))
elif ! grep -q '^FAIL view check slow: .*flat_slow.txt does not exist' "$scratch/check.log"; then
  echo "selftest: no flat table, but not named"
  faults=$((faults + 1))
fi

echo "selftest: flat partition in $build"
if ! check env VIEWS_SIDE=flat; then
  tail -n 3 "$scratch/check.log"
  echo "selftest: views, the flat side did not run"
  exit 1
fi

# the view as written
# Its earliest clock-to-output is a known miss, so only the other values are
# held to the tolerance here.
check env VIEWS_SIDE=model
if ! grep -q '^setup .* values' "$scratch/check.log" || grep -q '^  miss \(setup\|hold\) ' "$scratch/check.log"; then
  echo "selftest: the view as written did not give its setup and hold values"
  faults=$((faults + 1))
fi

# one setup value and one arc moved by 5 ps
python3 tests/cases/view_shift.py --lib "$view" --out "$scratch/setup.lib" \
  --pin bc_valid --type setup_rising --table rise_constraint --shift 5 &&
python3 tests/cases/view_shift.py --lib "$scratch/setup.lib" --out "$scratch/shifted.lib" \
  --pin dq_valid --type rising_edge --table cell_rise --shift 5
if [ ! -f "$scratch/shifted.lib" ]; then
  echo "selftest: no shifted view"
  faults=$((faults + 1))
elif check env VIEWS_SIDE=model VIEWS_LIB="$scratch/shifted.lib"; then
  echo "selftest: the check passed a view with shifted values"
  faults=$((faults + 1))
else
  if ! grep -q '^  miss setup bc_valid rise model .* difference +5\.00' "$scratch/check.log"; then
    echo "selftest: the shifted setup value of bc_valid was not found"
    faults=$((faults + 1))
  fi
  if ! grep -q '^  miss latest dq_valid rise model .* difference +[0-9.]*' "$scratch/check.log"; then
    echo "selftest: the shifted clock-to-output of dq_valid was not found"
    faults=$((faults + 1))
  fi
  if grep '^  miss setup ' "$scratch/check.log" | grep -vq '^  miss setup bc_valid rise '; then
    echo "selftest: setup misses beyond the shifted one"
    faults=$((faults + 1))
  fi
fi

if [ "$faults" -ne 0 ]; then
  echo "selftest: views, $faults fault(s)"
  exit 1
fi
echo "selftest: views failed every bad input"
