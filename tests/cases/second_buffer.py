import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of the hold-buffer stage that buffers its first endpoint twice")
parser.add_argument("stage")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.stage).read()
pattern = re.compile(r"^( *)insert_buffer .*?-net_name eco_hold_net_\$index\n", re.MULTILINE | re.DOTALL)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{args.stage}: expected one insert_buffer statement, found {len(found)}")
match = pattern.search(text)
statement = match.group(0)
second = statement.replace("eco_hold_$index", "eco_hold_second_$index").replace("eco_hold_net_$index", "eco_hold_second_net_$index")
second = f"{match.group(1)}if {{$index == 0}} {{\n{second}{match.group(1)}}}\n"
open(args.out, "w").write(text[:match.end()] + second + text[match.end():])
print(f"second_buffer: {args.out} buffers the first endpoint twice")
