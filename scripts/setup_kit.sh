#!/usr/bin/env bash
set -euo pipefail

kit=${1:-build/kit}
source_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_1P_1024x32_c2_bm_bist

staging=$kit.partial
rm -rf "$staging"
mkdir -p "$staging"

for view in lef lib verilog gds cdl; do
  mkdir -p "$staging/sram/$view"
  find "$source_dir/$view" -maxdepth 1 -type f ! -name "$withdrawn*" -exec cp -p {} "$staging/sram/$view/" \;
done

if find "$staging" -name "$withdrawn*" | grep -q .; then
  echo "setup_kit: $withdrawn is still in $staging" >&2
  exit 1
fi

(cd "$staging" && find . -type f ! -name manifest.sha256 | LC_ALL=C sort | xargs sha256sum) > "$staging/manifest.sha256"

rm -rf "$kit"
mv "$staging" "$kit"
echo "setup_kit: $(grep -c . "$kit/manifest.sha256") files in $kit"
