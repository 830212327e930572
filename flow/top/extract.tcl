# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory, and the change rounds route again.
# Cut resistances are those that sign-off extracts with, in ohms.
read_db $::env(OUT)/$::env(SOURCE_DB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
