# chains are stitched here after global placement
