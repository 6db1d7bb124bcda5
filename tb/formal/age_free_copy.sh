#!/usr/bin/env bash
# Writes tie_port_free_age: the RTL's tie_port with the age of a waiting context, where a step
# takes it, replaced by the free input free_age. With a third argument 'leak', the free age also
# replaces the age of a new request, which the harness must then catch (its negative control).
# Fails unless each edit is made exactly once.
set -euo pipefail
src=$1
out=$2
variant=${3:-proof}
new_age="4'd1"
if [ "$variant" = leak ]; then
  new_age="free_age[j]"
fi
mkdir -p "$(dirname "$out")"
sed -e 's/^module tie_port$/module tie_port_free_age/' \
    -e 's/^\(  input  logic                                   rst,\)$/\1\n  input  logic [CONTEXTS-1:0][3:0]              free_age,/' \
    -e "s/(entry_request\[j\] ? 4'd1 : entry_state\[j\]\.age + 4'd1)/(entry_request[j] ? $new_age : free_age[j] + 4'd1)/" \
    "$src" > "$out"
for pattern in '^module tie_port_free_age$' 'input  logic \[CONTEXTS-1:0\]\[3:0\]              free_age,' 'free_age\[j\] + 4'"'"'d1'; do
  count=$(grep -c -- "$pattern" "$out" || true)
  if [ "$count" != 1 ]; then
    echo "age_free_copy: edit '$pattern' made $count times, not once"
    exit 1
  fi
done
if grep -q 'entry_state\[j\]\.age' "$out"; then
  echo "age_free_copy: the copy still reads the age register"
  exit 1
fi
