# Flow settings that let the slice route on M6 and M7; check_floorplan must refuse them
set env(MAX_ROUTING_LAYER) M7
