# Gate-level simulator for the switching activity of the hand-off views

# The activity script fills in {files}, {top}, {seed}, {threads}, {saif} and {scope}.
# The cells' state tables start from a seeded random draw and the macro models' memories at zero.
# From unknown contents the tag macro's read data reach the control outputs through the netlist's
# gates, which the RTL's valid bits keep them from.
ACTIVITY_SIM = poppy sim --timescale 1ns/1ps -initreg random:{seed} --x-initial 0 -f {files} --top {top} \
    --seed {seed} --threads {threads} --activity {saif} --activity-scope {scope}

export ACTIVITY_SIM
