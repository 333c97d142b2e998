#!/usr/bin/env bash
# Streams the final DEF to GDS with the kit's cells, from run-time copies of the kit's KLayout setup
set -euo pipefail

build_dir=${BUILD_DIR:-build/srg}
kit_dir=build/kit
platform_dir=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# The technology file finds its LEFs relative to the DEF, so it is written beside it
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform_dir/KLayout/asap7.lyt" \
    --output "$build_dir/klayout.lyt" \
    --lef-files "$kit_dir/asap7_tech_m7.lef" \
        "$platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform_dir/lef/fakeram_256x128.lef" \
        "$platform_dir/lef/fakeregfile_128x64.lef" \
    --reference-dir "$build_dir"

# KLayout's DEF reader joins a path whose end segment is shorter than half its width, and loses the
# inner end's extension there (flow/def_split_paths.py); the copy that it reads has two-point paths
"$python" flow/def_split_paths.py "$kit_dir/asap7_tech_m7.lef" "$build_dir/final.def" "$build_dir/final_split.def"

# The fake macros have no layout, so their cells stay empty
GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=srg \
    -rd in_def="$build_dir/final_split.def" \
    -rd in_files="$platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file="$build_dir/final.gds" \
    -rd tech_file="$build_dir/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
