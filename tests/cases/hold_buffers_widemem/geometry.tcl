set corner {20.0 10.0}
