1718dcff7c6ef573445afbb5a398389420e045adc422ccc906f4a89c8d94d834  build/flow/final/archerfish_cpm.def
