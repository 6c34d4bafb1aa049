8a2df11fabfa8d6f242805d99e8088c8dad09ef62e5e0960cf24638d64272810  build/flow/acs_channel_eco4/final.def
