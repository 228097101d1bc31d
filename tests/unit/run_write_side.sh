#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}            # another copy of the RTL, for a deliberately broken run
build_dir=${BUILD_DIR:-$root/build/unit_write}
seed=${SEED:-1}

mkdir -p "$build_dir"

verilator --binary --timing -j 4 \
  --top-module write_side_tb \
  --x-assign unique --x-initial unique \
  --timescale 1ps/1ps \
  -Mdir "$build_dir/obj" \
  "$rtl_dir"/psw_sync.sv \
  "$rtl_dir"/psw_reset_sync.sv \
  "$rtl_dir"/psw_clock_gate.sv \
  "$rtl_dir"/psw_regfile_128x64.sv \
  "$rtl_dir"/psw_seal_queue.sv \
  "$rtl_dir"/psw_burst_builder.sv \
  "$rtl_dir"/psw_async_fifo.sv \
  "$rtl_dir"/psw_axi_writer.sv \
  "$root"/models/fakeregfile_128x64.sv \
  "$root"/models/ICGx2_ASAP7_75t_L.sv \
  "$root"/models/DFFASRHQNx1_ASAP7_75t_L.sv \
  "$root"/tests/unit/write_side_tb.sv \
  > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; echo "write-side bench: build failed"; exit 1; }

log="$build_dir/run.log"
status=0
timeout 60 "$build_dir/obj/Vwrite_side_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
cat "$log"

if [ "$status" -ne 0 ]; then
  echo "write-side bench: simulator exit status $status"
  exit 1
fi
if ! grep -q "^WRITE SIDE PASS" "$log"; then
  echo "write-side bench: no pass line"
  exit 1
fi
