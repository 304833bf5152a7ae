# Flow settings with signals allowed on met5

include ../../flow/config.mk
export MAX_ROUTING_LAYER = met5
