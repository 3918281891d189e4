# Clock tree build

# Bound the skew, which the layout tool's tree builder otherwise spends on the timing of data paths
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)
