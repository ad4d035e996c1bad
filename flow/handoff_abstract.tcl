read_db $::env(BACKEND_OUT)/final.odb
write_abstract_lef $::env(HANDOFF_OUT)/rxfp.raw.lef
