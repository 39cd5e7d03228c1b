# VIA RESISTANCE
# The extractor takes a via's resistance from its cut layer, which the
# technology LEF leaves at zero. The cut layers get the platform's figures
# for the placement estimate in ohms, and V9 those of V8, which the platform
# does not list.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
