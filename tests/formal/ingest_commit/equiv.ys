# Planted ingest against the reference, register for register
read_slang --top ingest_reference --top ingest_mutated ingest_wrappers.sv ifp_ingest.sv ifp_ingest_mutated.sv
proc
async2sync
opt_clean

# The commit port of the inner instance differs by design, so only the
# wrapper's output is compared
equiv_make -blacklist blacklist.txt ingest_reference ingest_mutated equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
