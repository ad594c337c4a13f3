"""Reference model of the patch classifier: scenarios, weights, the network and the block's ports."""
