$block setMaxRoutingLayer 7
