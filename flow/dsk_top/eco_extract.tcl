# EXTRACTION FOR THE ECO STAGE
# A process of its own: it reads the routed database from its file, extracts its parasitics
# and writes them as SPEF. It saves no database, since the extraction rewrites the wires of
# the database that it runs on.
foreach name {DSK_ECO_ODB DSK_ECO_SPEF RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_extract: $name is not set"
    }
}
if {![file isfile $::env(RCX_RULES)]} {
    error "eco_extract: no RCX rules file $::env(RCX_RULES)"
}
read_db $::env(DSK_ECO_ODB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DSK_ECO_SPEF)
