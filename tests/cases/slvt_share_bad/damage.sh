#!/bin/sh
# Netlist with every inverter, buffer and AND gate swapped to SLVT
sed 's/^\( *\)\(INV\|BUF\|AND[234]\)\([A-Za-z0-9]*\)_ASAP7_75t_[RL] /\1\2\3_ASAP7_75t_SL /' "$1" > "$2"
