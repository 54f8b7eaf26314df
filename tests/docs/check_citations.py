#!/usr/bin/env python3
import argparse
import ast
import io
import os
import re
import subprocess
import sys
import tokenize
from pathlib import Path

DOCUMENT_SUFFIXES = {".rst", ".md"}
HASH_SUFFIXES = {".tcl", ".sdc", ".sh", ".mk", ".toml", ".yaml", ".yml", ".txt"}
VERILOG_SUFFIXES = {".sv", ".svh", ".v", ".vh"}
COMMENT_FOLDERS = ("flow", "constraints", "signoff", "tests", "tb", "rtl", "deep", "eco", "model", "runs", "tools")
SKIPPED_FOLDERS = ("tools/logs/",)

# descriptive names that stand for a title
ALIASES = {
    "floorplan document": "Floorplan",
    "specification": "Porirua-DSF data set formatter",
}

# uses of the word that cite no document, each with its reason
NOT_CITATIONS = [
    (re.compile(r"\b(?:SPECIALNETS|COMPONENTS|NETS|PINS|VIAS|BLOCKAGES|ROWS|TRACKS) sections?\b"),
     "a named section of a DEF file"),
    (re.compile(r"\bbefore and after the section\b"),
     "the NETS section of a DEF, named earlier in the same docstring"),
    (re.compile(r"\b(?:this|each|every|that) section\b", re.I),
     "the text at hand or a generic section, not a cited heading"),
    (re.compile(r"\bsections? (?:above|below)\b", re.I),
     "the neighbouring text, not a cited heading"),
    (re.compile(r"\bfile, section or line\b"),
     "a part of an input file"),
]

TERMINATOR = re.compile(r"$|[).,;*]|\s(?:and|or|above|below)\b")
SEPARATOR = re.compile(r",? (?:and|or) |, ")
SECTION_WORD = re.compile(r"\bsections?\b", re.I)


def normalise(text):
    return " ".join(text.split())


class Block:
    """text joined from source lines, with the source line of every character"""

    def __init__(self):
        self.text = ""
        self.lines = []

    def add(self, line_number, text):
        text = normalise(text)
        if not text:
            return
        if self.text:
            self.text += " "
            self.lines.append(line_number)
        self.text += text
        self.lines.extend([line_number] * len(text))

    def line(self, offset):
        return self.lines[min(offset, len(self.lines) - 1)]


def blocks_from_lines(numbered_lines, breaks):
    blocks, block = [], Block()
    for line_number, text in numbered_lines:
        if not text.strip() or breaks(text):
            if block.text:
                blocks.append(block)
            block = Block()
        if text.strip():
            block.add(line_number, text)
    if block.text:
        blocks.append(block)
    return blocks


# documents

RST_ADORNMENT = re.compile(r"([=\-~^\"'`#*+:.<>_])\1{2,}\s*")
LIST_ITEM = re.compile(r"\s*(?:[-*+] |#\. |\d+\. |\* - )")
TABLE_RULE = re.compile(r"\s*[=\-+|: ]{3,}\s*$")


def headings(path, lines):
    found = []
    if path.suffix == ".md":
        fenced = False
        for line in lines:
            if line.startswith("```"):
                fenced = not fenced
            match = re.match(r"#{1,6}\s+(.*?)\s*#*\s*$", line)
            if match and not fenced:
                found.append(normalise(match.group(1)))
        return found
    for index in range(len(lines) - 1):
        text, under = lines[index], lines[index + 1]
        if (text.strip() and not text[0].isspace() and not RST_ADORNMENT.fullmatch(text)
                and RST_ADORNMENT.fullmatch(under) and len(under.rstrip()) >= len(text.rstrip())):
            found.append(normalise(text))
    return found


def literal_lines(path, lines):
    # quoted report lines and code are not prose, so literal blocks are left out
    literal = set()
    if path.suffix == ".md":
        fenced = False
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("```"):
                fenced = not fenced
                literal.add(number)
            elif fenced:
                literal.add(number)
        return literal
    opener = None
    for number, line in enumerate(lines, 1):
        indent = len(line) - len(line.lstrip())
        if opener is not None:
            if not line.strip() or indent > opener:
                literal.add(number)
                continue
            opener = None
        directive = re.match(r"\s*\.\. [\w-]+::", line)
        if re.match(r"\s*\.\. (code-block|code|literalinclude)::", line) \
                or (line.rstrip().endswith("::") and not directive):
            opener = indent
    return literal


def document_blocks(path, lines):
    numbered = []
    literal = literal_lines(path, lines)
    for number, line in enumerate(lines, 1):
        if number in literal:
            numbered.append((number, ""))
        elif path.suffix == ".md" and line.lstrip().startswith("|"):
            for cell in line.strip().strip("|").split("|"):
                numbered.append((number, ""))
                numbered.append((number, cell))
            numbered.append((number, ""))
        elif RST_ADORNMENT.fullmatch(line) or TABLE_RULE.match(line):
            numbered.append((number, ""))
        else:
            numbered.append((number, line))
    return blocks_from_lines(numbered, LIST_ITEM.match)


# comments of code files

def hash_comment(line, suffix):
    stripped = line.lstrip()
    if stripped.startswith("#"):
        return stripped.lstrip("#")
    if suffix in (".tcl", ".sdc"):
        match = re.search(r";\s*#(.*)", line)
        return match.group(1) if match else None
    quote = None
    for index, char in enumerate(line):
        if quote:
            if char == quote:
                quote = None
        elif char in "\"'":
            quote = char
        elif char == "#" and index and line[index - 1] in " \t":
            return line[index + 1:]
    return None


def python_comments(text):
    found = []
    try:
        for token in tokenize.generate_tokens(io.StringIO(text).readline):
            if token.type == tokenize.COMMENT:
                found.append((token.start[0], token.string.lstrip("#")))
    except (tokenize.TokenError, IndentationError, SyntaxError) as error:
        raise ValueError(f"comments unreadable: {error}")
    try:
        tree = ast.parse(text)
    except SyntaxError as error:
        raise ValueError(f"docstrings unreadable: {error}")
    for node in ast.walk(tree):
        if isinstance(node, (ast.Module, ast.ClassDef, ast.FunctionDef, ast.AsyncFunctionDef)):
            body = node.body
            if body and isinstance(body[0], ast.Expr) and isinstance(body[0].value, ast.Constant) \
                    and isinstance(body[0].value.value, str):
                for offset, line in enumerate(body[0].value.value.split("\n")):
                    found.append((body[0].lineno + offset, line))
                found.append((body[0].end_lineno + 1, ""))
    return found


def verilog_comments(text):
    found, state, line_number, current = [], "code", 1, ""
    index = 0
    while index < len(text):
        char, pair = text[index], text[index:index + 2]
        if char == "\n":
            if state in ("line", "block"):
                found.append((line_number, current))
            current = ""
            line_number += 1
            if state == "line":
                state = "code"
        elif state == "code":
            if pair == "//":
                state, index = "line", index + 1
            elif pair == "/*":
                state, index = "block", index + 1
            elif char == '"':
                state = "string"
        elif state == "string":
            if char == "\\":
                index += 1
            elif char == '"':
                state = "code"
        elif state == "block" and pair == "*/":
            found.append((line_number, current))
            current, state, index = "", "code", index + 1
        else:
            current += char
        index += 1
    if state in ("line", "block"):
        found.append((line_number, current))
    return [(number, re.sub(r"^\s*\*(?!\w)", "", line)) for number, line in found]


def comment_lines(path, text):
    suffix = path.suffix
    if suffix == ".py":
        found = python_comments(text)
    elif suffix in VERILOG_SUFFIXES:
        found = verilog_comments(text)
    elif suffix == ".m":
        found = [(number, line.split("--", 1)[1]) for number, line in enumerate(text.split("\n"), 1)
                 if "--" in line]
    else:
        found = [(number, hash_comment(line, suffix)) for number, line in enumerate(text.split("\n"), 1)]
        found = [(number, line) for number, line in found if line is not None]
    found.sort(key=lambda item: item[0])
    numbered, previous = [], None
    for number, line in found:
        if previous is not None and number != previous + 1:
            numbered.append((number, ""))
        numbered.append((number, line))
        previous = number
    return numbered


def is_comment_file(relative):
    if relative.startswith(SKIPPED_FOLDERS):
        return False
    path = Path(relative)
    if path.name == "Makefile" or path.suffix == ".mk":
        return True
    if not relative.startswith(tuple(folder + "/" for folder in COMMENT_FOLDERS)):
        return False
    return path.suffix in HASH_SUFFIXES | VERILOG_SUFFIXES | {".py", ".m"}


# citations

class Checker:
    def __init__(self, root, documents):
        self.root = root
        self.documents = documents
        self.by_title = {}
        for relative, (title, names) in documents.items():
            if title:
                self.by_title.setdefault(title, relative)
        titles = sorted(self.by_title, key=len, reverse=True)
        self.plain_titles = None
        if titles:
            self.plain_titles = re.compile(r"(?:^|[\s(])(" + "|".join(map(re.escape, titles)) + r"),\s*$")
        self.resolved = []
        self.faults = []

    def match_name(self, text, names):
        italic = text.startswith("*")
        body = text[1:] if italic else text
        for name in sorted(names, key=len, reverse=True):
            if not body.startswith(name):
                continue
            rest = body[len(name):]
            if italic:
                if not rest.startswith("*"):
                    continue
                rest = rest[1:]
            if TERMINATOR.match(rest):
                return name, len(text) - len(rest)
        return None, 0

    def parse_names(self, text, names):
        matched, offset = [], 0
        while True:
            name, length = self.match_name(text[offset:], names)
            if not name:
                break
            matched.append(name)
            offset += length
            separator = SEPARATOR.match(text, offset)
            if not separator or not self.match_name(text[separator.end():], names)[0]:
                break
            offset = separator.end()
        return matched, offset

    def cited_document(self, before, own):
        """document named ahead of the word, as (relative path, lead text, fault)"""
        match = re.search(r"\*([^*]+)\*,\s*$", before)
        if match:
            title = normalise(match.group(1))
            if title in self.by_title:
                return self.by_title[title], match.group(0), None
            return None, match.group(0), f"no document is titled '{title}'"
        match = re.search(r"(?:``?)?([\w./-]+\.(?:rst|md))(?:``?)?,?\s*$", before)
        if match:
            if own:
                return None, match.group(0), "cites a document by file name, not by title"
            relative = match.group(1)
            if relative in self.documents:
                return relative, match.group(0), None
            return None, match.group(0), f"no document {relative}"
        match = re.search(r"\b(" + "|".join(ALIASES) + r")(?:,|'s| \()\s*$", before)
        if match:
            title = ALIASES[match.group(1)]
            if title in self.by_title:
                return self.by_title[title], match.group(0), None
            return None, match.group(0), f"no document is titled '{title}'"
        match = self.plain_titles and self.plain_titles.search(before)
        if match:
            return self.by_title[match.group(1)], match.group(1) + ", ", None
        if own:
            return own, "", None
        return None, "", "a section without a document title, in a file that is not a document"

    def check_block(self, relative, block, own):
        text = block.text
        skipped = {}
        for pattern, reason in NOT_CITATIONS:
            for match in pattern.finditer(text):
                for word in SECTION_WORD.finditer(match.group(0)):
                    skipped[match.start() + word.start()] = reason
        for word in SECTION_WORD.finditer(text):
            if word.start() in skipped:
                continue
            line = block.line(word.start())
            before = text[:word.start()]
            after = text[word.end() + 1:]

            # possessive form with the name ahead of the word
            if any(before.endswith(f"{alias}'s {name} ")
                   for alias, title in ALIASES.items() if title in self.by_title
                   for name in self.documents[self.by_title[title]][1]):
                self.resolved.append(f"{relative}:{line}: '{normalise(before[-60:])} section'")
                continue

            target, lead, fault = self.cited_document(before, own)
            if not lead:
                lead = " ".join(before.split(" ")[-4:])
            shown = lead + re.match(r"[^).;]{0,60}[).;]?", text[word.start():]).group(0)
            if fault:
                self.fault(relative, line, shown, fault)
                continue
            title, names = self.documents[target]
            matched, length = self.parse_names(after, names)
            if matched:
                self.resolved.append(f"{relative}:{line}: {target}: " + " | ".join(matched))
                continue
            if not after or not re.match(r"\*?[A-Z0-9]", after):
                self.fault(relative, line, shown, "cannot parse the citation, no heading name follows")
            else:
                self.fault(relative, line, shown, f"no heading of *{title}* ({target}) matches")

    def fault(self, relative, line, shown, reason):
        self.faults.append(f"{relative}:{line}: '{shown}': {reason}")


def listed_files(root):
    if (root / ".git").exists():
        command = ["git", "-C", str(root), "ls-files", "--cached", "--others", "--exclude-standard"]
        try:
            output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
            return sorted(set(line for line in output.split("\n") if line and (root / line).is_file()))
        except (OSError, subprocess.CalledProcessError):
            pass
    found = []
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = [name for name in subfolders if not name.startswith(".") and name != "build"]
        for name in files:
            found.append(str((Path(folder) / name).relative_to(root)))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(
        description="check every citation of a document by title and section; "
                    "section names must equal a heading exactly, case included")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    parser.add_argument("--list", action="store_true", help="print every resolved citation too")
    arguments = parser.parse_args()
    root = arguments.root.resolve()

    files = listed_files(root)
    document_paths = [name for name in files if Path(name).suffix in DOCUMENT_SUFFIXES
                      and not name.startswith("build/")]
    code_paths = [name for name in files if is_comment_file(name)]

    documents, document_lines = {}, {}
    for relative in document_paths:
        lines = (root / relative).read_text(errors="replace").split("\n")
        names = headings(Path(relative), lines)
        documents[relative] = (names[0] if names else None, set(names))
        document_lines[relative] = lines
    checker = Checker(root, documents)

    for relative in document_paths:
        for block in document_blocks(Path(relative), document_lines[relative]):
            checker.check_block(relative, block, relative)
    for relative in code_paths:
        text = (root / relative).read_text(errors="replace")
        try:
            lines = comment_lines(Path(relative), text)
        except ValueError as error:
            checker.fault(relative, 0, relative, str(error))
            continue
        for block in blocks_from_lines(lines, lambda line: False):
            checker.check_block(relative, block, None)

    if arguments.list:
        for citation in checker.resolved:
            print(citation)
    for fault in checker.faults:
        print(fault)
    counts = (f"{len(document_paths)} documents, {len(code_paths)} comment files, "
              f"{len(checker.resolved)} citations resolved")
    if checker.faults:
        print(f"FAIL {len(checker.faults)} citations: {counts}")
        return 1
    print(f"pass {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
