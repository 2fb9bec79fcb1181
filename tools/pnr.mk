# the placer and router run the stock flow in place of openroad
export OPENROAD_EXE := /usr/local/bin/laypnr
