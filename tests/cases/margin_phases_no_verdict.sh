#!/bin/sh
for argument in "$@"; do
  case "$argument" in
    +case=*) name=${argument#+case=} ;;
    +phase=*) phase=${argument#+phase=} ;;
  esac
done
echo "case $name from decimator input $phase, phase $phase"

# a wrong byte at phase 0, and an end without a verdict at phase 2
case "$name:$phase" in
  qam16_margin:0)
    echo "ERROR 1000 ns frame 0: qam16_margin frame 0 burst packet 0 byte 72 is bb, expected cc"
    echo "BENCH FAIL margin_phase: 1 errors"
    exit 0
    ;;
  qam16_margin:2)
    echo "ERROR 1000 ns frame 0: qam16_margin frame 0 burst packet 0 byte 99 is 06, expected 29"
    exit 1
    ;;
esac
echo "BENCH PASS"
