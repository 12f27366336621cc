# Four-state simulator for the project's own checks

# The checks fill in {files}, a file list, {top} and {seed}
SIM4 = poppy sim --timescale 1ns/1ps -f {files} --top {top} --seed {seed}

export SIM4
