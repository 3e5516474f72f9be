#!/usr/bin/env bash
# appends a strip of colour keys below a picture: legend.sh IN OUT COLOUR=NAME ...
set -euo pipefail
in=$1
out=$2
shift 2
width=$(identify -format %w "$in")
draw=()
x=10
for key in "$@"; do
  colour=${key%%=*}
  name=${key#*=}
  draw+=(-fill "$colour" -draw "rectangle $x,10 $((x + 18)),28" -fill white -draw "text $((x + 24)),26 '$name'")
  x=$((x + 34 + 9 * ${#name}))
done
convert "$in" \( -size "${width}x38" xc:black -font DejaVu-Sans -pointsize 15 "${draw[@]}" \) -append "$out"
