# Spare modules of metal revision 2 on each mask set (the plan's section on
# spare cells and metal-only changes). The near module takes the terms that
# the AHB address phase launches, the data module the DROP_LOST and
# IRQ_ENABLE bit 2 logic, the count module the clear and DROP_LOST set terms
# that registers launch, and the ingest module the beat hold after a drop.
set ::revision_2_modules {
  ifp        {near 42 data 41 count 40 ingest 24}
  ifp_133    {near 41 data 42 count 38 ingest 26}
  ifp_square {near 41 data 39 count 36 ingest 26}
}
