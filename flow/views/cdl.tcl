read_db $::env(VIEWS_DB)
write_cdl -masters $::env(VIEWS_MASTERS) $::env(VIEWS_OUT)
