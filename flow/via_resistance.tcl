# VIA RESISTANCE
# Extraction takes a via's resistance from its cut layer in the database,
# which the technology LEF leaves at zero, so the flow's parasitics had no via
# resistance while sign-off's had it. Hold at FF then read up to 5.4 ps lower
# at sign-off on the eight-engine layout. The cut layers get the platform's
# figures for the placement estimate in ohms, and V9 those of V8, which the
# platform does not list.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
