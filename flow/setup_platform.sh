#!/usr/bin/env bash
# ==============================================================================
#  setup_platform.sh : run-time ASAP7 platform without SLVT
# ==============================================================================
set -euo pipefail

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
target="${1:-build/platform/asap7}"

# ------------------------------------------------------------------ copy
# Every view of the SLVT flavour is left out: Liberty (*SLVT*), LEF and GDS
# (*_SL_*) and the Yosys map files (*_SL.v). Everything else is copied as is.
rm -rf "$target"
mkdir -p "$(dirname "$target")"
rsync -a \
  --exclude='*SLVT*' \
  --exclude='*_SL_*' \
  --exclude='*_SL.*' \
  "$kit/" "$target/"

# ------------------------------------------------------------------ config.mk
# The flavour list is the one place where the platform builds SLVT file names,
# so SLVT is filtered out of it whatever ASAP7_USE_VT asks for.
sed -i -E \
  's/^(export VT_LIST *= *)(.*)$/\1$(filter-out SLVT, \2)/' \
  "$target/config.mk"
grep -q 'filter-out SLVT' "$target/config.mk"

# ------------------------------------------------------------------ check
left=$(find "$target" \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.*' \) | wc -l)
if [ "$left" -ne 0 ]; then
  echo "setup_platform: $left SLVT files remain under $target" >&2
  exit 1
fi

vt=$(make -s -f - PLATFORM_DIR="$target" ASAP7_USE_VT="RVT LVT SLVT" <<'EOF'
include $(PLATFORM_DIR)/config.mk
all:
	@echo $(VT_LIST) $(SC_LEF) $(ADDITIONAL_LEFS) $(GDS_FILES) $(WC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES) $(FILL_CELLS)
EOF
)
case "$vt" in
  *SLVT*|*_SL_*|*_SL.*|*75t_SL*)
    echo "setup_platform: SLVT still in the platform's cell lists" >&2
    exit 1 ;;
esac

echo "setup_platform: $target ready without SLVT"
