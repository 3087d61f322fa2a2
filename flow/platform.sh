#!/usr/bin/env bash
# Run-time platform copies
set -euo pipefail

out=${1:?usage: platform.sh OUTPUT_DIR}
source_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
mkdir -p "$out"

# Drop the macro's placeholder internal power and leakage. Sign-off books
# exactly 2 mW for each macro, and the Liberty's 1.345 pJ a clock edge would
# come on top of it.
echo "platform: writing $out/fakeregfile_64x64.lib"
awk '
  /internal_power *\( *\)/ { skipping = 1; depth = 0 }
  skipping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth <= 0 && /\}/) skipping = 0
    next
  }
  /^ *cell_leakage_power/ { sub(/[0-9.]+/, "0.0") }
  { print }
' "$source_lib" > "$out/fakeregfile_64x64.lib.tmp"

# Check that the copy still holds every pin and no power table
pins_before=$(grep -c 'pin(\|bus(' "$source_lib")
pins_after=$(grep -c 'pin(\|bus(' "$out/fakeregfile_64x64.lib.tmp")
if [ "$pins_before" != "$pins_after" ] || grep -q internal_power "$out/fakeregfile_64x64.lib.tmp"; then
  echo "platform: fakeregfile_64x64.lib copy is damaged ($pins_after of $pins_before pins)" >&2
  exit 1
fi
mv "$out/fakeregfile_64x64.lib.tmp" "$out/fakeregfile_64x64.lib"
echo "platform: done"
