7b0e6a8445c355ff08d4ba0ed093c139a7c1ef0a66f77d8e73fe681eb75efbf4  build/flow/acs_channel_1250/final.def
407c8aeb4008cbae44c0f77f68f521fe6b25dfa2562d2de88918ca1fe6dc2306  build/flow/breezeway_acs_1250/final.def
