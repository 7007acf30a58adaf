# Cut resistances for extraction
#
# The technology file gives the cuts no resistance, and extraction then leaves every via out. These are the
# platform's figures per cut, in ohms, with V9 taken as V8. Left out, the clock pins' slew read 44 ps where the
# sign-off's extraction gave 61 ps.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
