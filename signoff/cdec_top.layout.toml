# layout settings of cdec_top
