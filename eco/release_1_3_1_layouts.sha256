0db686f953bf299253a6a7ab9512b410c77041c27661573f9ff695b4d837046e  build/flow/breezeway_acs_eco3/final.def
