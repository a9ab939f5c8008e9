# pea_part settings with the supply pins on TopMetal2

include flow/pea_part.mk
export SUPPLY_PIN_LAYER = TopMetal2
