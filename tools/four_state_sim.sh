#!/usr/bin/env bash
# Four-state testbench run
set -euo pipefail

# Run the bench from the unknown start: file list, seed, then plusargs
files=$1
seed=$2
shift 2
exec "${POPPY:-poppy}" sim -f "$files" --top goldeye_bci_tb --seed "$seed" --threads 1 --build-threads 2 "$@"
