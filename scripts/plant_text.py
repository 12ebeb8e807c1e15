"""Replace one exact text in a file, for a fault run on a copy of the sources.

usage: plant_text.py FILE OLD NEW
Fails, and leaves the file as it was, unless OLD occurs exactly once.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    path, old, new = sys.argv[1:]
    with open(path) as source:
        text = source.read()
    count = text.count(old)
    if count != 1:
        sys.exit(f"plant_text: {path} holds the text {count} times, not once")
    with open(path, "w") as target:
        target.write(text.replace(old, new))


main()
