"""Passes a failed step of the flow only when the pending list names it under the project's own key."""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: listed_miss.py KEY PENDING")
    key, pending = sys.argv[1], sys.argv[2]
    for line in open(pending):
        if line.split(maxsplit=1)[:1] == [key]:
            print(f"listed miss: {line.strip()}")
            return
    sys.exit(f"{key} failed and {pending} does not list it")


if __name__ == "__main__":
    main()
