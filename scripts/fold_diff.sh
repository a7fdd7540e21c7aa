#!/usr/bin/env bash
# Fold of release 1.4 into the sources
set -uo pipefail
cd "$(dirname "$0")/.."

# Read the options
release=859898b
rtl=rtl
tb=tb
out=build/fold_diff
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --tb) tb=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "fold diff: unknown option $1"; exit 2 ;;
  esac
done

# Lines that may differ from release 1.4's patched sources, each as file, tab, sign and text
# IDENT's value and its expectation in the bench are the fold's only change. The bench takes the
# expected value from the design file's plusargs, so that a later layout runs it unchanged.
allowed=$(cat << 'LIST'
rtl/bci_pkg.sv	-  // bits 7:0 are the layout revision: 0x01 the all-layer base, one more for each metal revision
rtl/bci_pkg.sv	-  localparam logic [31:0] IDENT_VALUE = 32'h4243_4902;
rtl/bci_pkg.sv	+  // bits 7:0 number the block's layouts in release order, metal revisions included
rtl/bci_pkg.sv	+  localparam logic [31:0] IDENT_VALUE = 32'h4243_4903;
tb/goldeye_bci_tb.sv	-  localparam logic [31:0] IDENT_VALUE = 32'h4243_4902;
tb/goldeye_bci_tb.sv	+  logic [31:0]  expected_ident = 32'd0;
tb/goldeye_bci_tb.sv	-      ADDRESS_IDENT:        return IDENT_VALUE;
tb/goldeye_bci_tb.sv	+      ADDRESS_IDENT:        return expected_ident;
tb/goldeye_bci_tb.sv	-    $display("cycle %0d: IDENT reads %08h, layout revision %02h", u_traffic.cycle, ident, ident[7:0]);
tb/goldeye_bci_tb.sv	-    if (ident !== IDENT_VALUE) begin
tb/goldeye_bci_tb.sv	-      fail($sformatf("IDENT reads %08h, expected %08h (layout revision %02h)", ident, IDENT_VALUE,
tb/goldeye_bci_tb.sv	-                     IDENT_VALUE[7:0]));
tb/goldeye_bci_tb.sv	+    $display("cycle %0d: IDENT reads %08h, layout number %02h", u_traffic.cycle, ident, ident[7:0]);
tb/goldeye_bci_tb.sv	+    if (ident !== expected_ident) begin
tb/goldeye_bci_tb.sv	+      fail($sformatf("IDENT reads %08h, expected %08h (layout number %02h)", ident, expected_ident,
tb/goldeye_bci_tb.sv	+                     expected_ident[7:0]));
tb/goldeye_bci_tb.sv	+
tb/goldeye_bci_tb.sv	+    // Take the IDENT value of the layout under test from the design file's plusargs
tb/goldeye_bci_tb.sv	+    if (!$value$plusargs("ident=%h", expected_ident)) begin
tb/goldeye_bci_tb.sv	+      fail("no +ident plusarg: the bench expects the IDENT value of the layout under test from its design file");
tb/goldeye_bci_tb.sv	+      finish_run();
tb/goldeye_bci_tb.sv	+
tb/goldeye_bci_tb.sv	+      // Stop here, since $finish takes effect only at the end of the time step
tb/goldeye_bci_tb.sv	+      wait (1'b0);
tb/goldeye_bci_tb.sv	+    end
tb/goldeye_bci_tb.sv	+    $display("run %s: IDENT expected to read %08h", test_name, expected_ident);
tb/goldeye_bci_tb.sv	+
LIST
)

# Build release 1.4's patched sources from the commit
rm -rf "$out"
mkdir -p "$out/release" "$out/folded"
echo "fold diff: release 1.4's rtl and tb from commit $release with its eco/rtl.patch and eco/tb.patch, in $out/release"
if ! git archive "$release" rtl tb | tar -x -C "$out/release"; then
  echo "fold-diff: FAIL, commit $release could not be read"
  exit 1
fi
for patch in eco/rtl.patch eco/tb.patch; do
  if ! git show "$release:$patch" | patch -s -d "$out/release" -p1; then
    echo "fold-diff: FAIL, $patch of commit $release did not apply"
    exit 1
  fi
done

# Copy the sources under test beside them
# The pending list and the description in tb/ are no sources, so they are left out.
echo "fold diff: sources under test from $rtl and $tb, in $out/folded"
cp -r "$rtl" "$out/folded/rtl" && cp -r "$tb" "$out/folded/tb" || { echo "fold-diff: FAIL, the sources could not be copied"; exit 1; }
for file in tb/pending tb/README.rst; do
  echo "fold diff: $file left out"
  rm -f "$out/release/$file" "$out/folded/$file"
done

# Print the difference and count its lines
(cd "$out" && diff -ruN release folded) > "$out/fold.diff"
status=$?
if [[ $status -gt 1 ]]; then
  echo "fold-diff: FAIL, diff ended with exit status $status"
  exit 1
fi
cat "$out/fold.diff"
awk '
  /^\+\+\+ / { file = $2; sub(/^folded\//, "", file); sub(/\t.*/, "", file); next }
  /^--- / || /^diff / || /^@@ / { next }
  /^[-+]/ { print file "\t" $0; next }
  /^[^ ]/ { print file "\t?" $0 }
' "$out/fold.diff" | sort > "$out/changed.txt"
printf '%s\n' "$allowed" | sort > "$out/allowed.txt"
for tree in rtl tb; do
  removed=$(grep -c "^$tree/[^	]*	-" "$out/changed.txt")
  added=$(grep -c "^$tree/[^	]*	+" "$out/changed.txt")
  files=$(cut -f1 "$out/changed.txt" | grep "^$tree/" | sort -u | wc -l)
  echo "fold diff: $tree: $removed lines removed and $added added, in $files files"
done

# Judge the changed lines against the allowed list
unexpected=$(comm -23 "$out/changed.txt" "$out/allowed.txt")
missing=$(comm -13 "$out/changed.txt" "$out/allowed.txt")
if [[ -n $unexpected || -n $missing ]]; then
  if [[ -n $unexpected ]]; then
    echo "fold diff: $(printf '%s\n' "$unexpected" | wc -l) changed lines are not on the allowed list:"
    printf '%s\n' "$unexpected" | sed 's/^/  /'
  fi
  if [[ -n $missing ]]; then
    echo "fold diff: $(printf '%s\n' "$missing" | wc -l) lines of the allowed list are not in the difference:"
    printf '%s\n' "$missing" | sed 's/^/  /'
  fi
  echo "fold-diff: FAIL"
  exit 1
fi
echo "fold-diff: PASS, rtl and tb differ from release 1.4's patched sources in the $(wc -l < "$out/allowed.txt") IDENT lines of the allowed list alone"
