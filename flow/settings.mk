# Flow settings

# device
DEVICE  := 85k
PACKAGE := CABGA381
SPEED   := 8

# synthesis
TOP        := ovf_top
SYNTH_OPTS := -nowidelut

# place and route
PLACER       := static
SEED         := 1
EXTRA_SEEDS  := 2 3 4
FLOORPLAN    :=
PNR_OPTS     := --placer $(PLACER)
