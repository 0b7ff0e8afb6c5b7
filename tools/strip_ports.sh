#!/bin/bash
# Copies a flat netlist and turns the named output ports into plain wires of the same width.
set -euo pipefail
netlist=$1
copy=$2
shift 2
cp "$netlist" "$copy"
for port in "$@"; do
  PORT=$port perl -0pi -e '
    my $port = quotemeta($ENV{PORT});
    s{^(module\s+\S+\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*$port\s*$/ } split(/,/, $2)) . $3}mse;
    s{^(\s*)output(\s+\[\d+:\d+\])?\s+$port\s*;}{$1wire$2 $port;}m;
  ' "$copy"
done
