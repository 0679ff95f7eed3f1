foreach library $::env(DUMP_LIBS) {
  read_liberty $library
}

set parameters {}
foreach setting $::env(DUMP_PARAMETERS) {
  lappend parameters -parameter $setting
}

# values the language leaves open are fixed as the text is read, so that two dumps of one text agree on them
read_rtl -top $::env(DUMP_TOP) -undefined fixed {*}$parameters {*}$::env(DUMP_FILES)

# generic gates after the word stages, before any mapping to cells; the name must end in .gates.v
synthesize -dump blast=$::env(DUMP_OUT) -stop_after blast
