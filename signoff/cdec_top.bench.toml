# bench settings of cdec_top
