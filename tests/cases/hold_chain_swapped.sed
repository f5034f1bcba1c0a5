# the first two flops of every chain trade places
/^chain /{
n
N
s/\(.*\)\n\(.*\)/\2\n\1/
}
