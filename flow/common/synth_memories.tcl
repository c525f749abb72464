# Register arrays

# Map each inferred memory to one register per word before synthesis merges
# its write ports into wide ones. The registers then keep the names of their
# array elements (stage[3][5]), which the RTL check pairs by name.
memory_collect
memory_map
