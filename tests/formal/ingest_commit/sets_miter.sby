[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 24
cover: mode cover
cover: depth 24
bad: mode prove
bad: depth 24
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top sets_miter sets_miter.sv cells.sv ifp_core_gating.sv ifp_clock_gate.sv ifp_ingest.sv ifp_tile_sets.sv
cover: read_slang --top sets_miter sets_miter.sv cells.sv ifp_core_gating.sv ifp_clock_gate.sv ifp_ingest.sv ifp_tile_sets.sv
bad: read_slang -D BAD_COMMIT --top sets_miter sets_miter.sv cells.sv ifp_core_gating.sv ifp_clock_gate.sv ifp_ingest.sv ifp_tile_sets.sv
prep -top sets_miter

[files]
sets_miter.sv
cells.sv
../../../rtl/ifp_core_gating.sv
../../../rtl/ifp_clock_gate.sv
../../../rtl/ifp_ingest.sv
../../../rtl/ifp_tile_sets.sv
