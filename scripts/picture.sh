#!/bin/sh
# runs/ keeps the flow's layout picture at 520 pixels wide with a small palette
set -e
convert "$1" -resize 520x -colors 32 "$2"
