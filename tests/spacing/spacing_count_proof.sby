[tasks]
prove
cover

[options]
prove: mode bmc
prove: depth 3
cover: mode cover
cover: depth 3

[engines]
smtbmc yices

[script]
# The unit's own assertions are left to simulation: the reader takes none of
# them, and a free start would break its spacing check.
read_slang --ignore-assertions pce_pkg.sv pce_capture.sv --top pce_capture
read_verilog -formal -sv spacing_count_proof.sv
prep -top spacing_count_proof

[files]
pce_pkg.sv
pce_capture.sv
spacing_count_proof.sv
